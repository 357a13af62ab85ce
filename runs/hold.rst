Hold buffers by cause
=====================

``flow/hold_report.tcl`` follows each chain of hold buffers (repair names
them ``hold*``) forward through buffers to the pins it delays and back
through buffers to the driver of its path. A path into a scan input (SI) is
a shift-mode path, one into a register's data or enable pin a functional
one, and one into other logic is counted as such. The unit is the first
level of the receiving cell's name. Run on the final database of each run::

    HOLD_DB=build/tlr/final.odb openroad -no_init -no_splash -exit flow/hold_report.tcl

``route-6``::

    hold report: /var/cache/damietta-tlr/comb-build/tlr/final.odb, 2982 hold buffers in 1060 chains
    hold report: class port -> logic input                               11 pins
    hold report: class port -> register data (func)                    1043 pins
    hold report: class port -> scan input (shift)                        12 pins

``close-1``::

    hold report: /work/release/build/tlr/final.odb, 3992 hold buffers in 1100 chains
    hold report: class port -> logic input                               77 pins
    hold report: class port -> register data (func)                    1043 pins
    hold report: class port -> scan input (shift)                        16 pins
    hold report: unit u_ahb, logic input                                76 pins
    hold report: unit u_ahb, scan input (shift)                          6 pins
    hold report: unit u_counters, scan input (shift)                     5 pins
    hold report: unit u_ingress, logic input                             1 pins
    hold report: unit u_ingress, register data (func)                 1043 pins
    hold report: unit u_ingress, scan input (shift)                      2 pins
    hold report: unit u_parser, scan input (shift)                       2 pins
    hold report: unit u_xbar, scan input (shift)                         1 pins

Every hold buffer of both final databases lies on a path from an input
port; no chain starts at a register. The 1,043 functional pins are the
ingress registers that take the ``rx_*`` data straight from their ports,
with about 3.6 buffers each in ``close-1``. The ports' minimum budget is 0
ps counted from the mean clock arrival at the registers (the reference pin
that sign-off's port budgets name), so a register clocked later than that
mean needs the difference, the 8 ps of hold uncertainty and its own hold
time in the path. In ``route-6``'s sign-off report the worst such path,
``scan_in[13]`` to ``u_ingress/in_seq[3]/SI``, had 40.8 ps of path delay,
its capture clock 39.8 ps after the reference pin, and missed by 13.7 ps
at SS. Shift-mode paths need buffers only behind the 16 scan inputs.

The 1,010 buffers that ``close-1`` has over ``route-6`` follow the 15 ps
that global-route repair now adds to the input ports' minimum budgets
(runs/route.rst), because routing took up to 18.7 ps of hold from those
paths in ``route-6``.

Not found here: where the hold buffers that the tree stage reports
(5,478 in ``route-6``'s tree stage, runs/route.rst) went before the final
database, which holds 2,982; the report reads only the final database.
The count can fall only at its cause, the ports' minimum budget, which
comes from the specification's port entries; the block does not change it.
