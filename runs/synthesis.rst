First synthesis and the window depth
====================================

The first synthesis of the whole RTL (``synth-w8``, ``make synth`` with
``WINDOW_SECTORS`` = 8 and ``HOLD_BEATS`` = 12) gave 77,495 cells against a
planned size of about 50,000. The cell area was about 12,800 um2 and the
macros 2,985 um2. Counts by unit, from the hierarchical statistics of the
same run::

    tlr_ingress   27,195   hold buffer of 12 beats, ingress register, read select
    tlr_xbar       9,888
    tlr_window     9,396
    tlr_parser     8,659
    tlr_rewrite    7,929
    tlr_crc        7,729
    tlr_egress     2,196
    tlr_counters   1,665
    tlr_ahb          928
    tlr_lookup       890   each of two

The hold buffer is the cause. The plan counted 8 beats, and the second
review's case showed that 12 are needed for the rate, which adds 4,096 flops
and widens the read multiplexer to 12 ways. The front end alone came to about
37,500 cells against the plan's 20,000 for these units.

Because the window depth is the only setting that the specification lets us
move, we set it to the lowest value of the range, 6. ``synth-w6`` gave
74,048 cells (window 7,108 and crossbar 8,516; the other units as above
within a few cells) and 12,374 um2 of cells. The bench passes at depths 6, 8
and 12 with 7.000 cycles per flit (``tests/window_depths.sh``). The block
therefore stays about 48% over the planned size, with nothing padded or cut,
and well under the locked ceiling of 100,000 cells.

SLVT made up 29.9% of the cells in ``synth-w8``. Placement repair brought it
to 27.7% in ``place-w6`` (see placement.rst), under the 28% limit but with
little margin.

Register arrays and the rtl check
---------------------------------

Sign-off's rtl check failed on ``route-4`` with 3,026 registers whose next
state differed from the RTL, while equiv and gatesim passed on the same
netlist. The cause is in synthesis. The slang front end reads every
unpacked register array as a memory, and Yosys's memory pass joined the
words of four of them into one wide word before mapping them to flops. The
flops then carry the wide word's name::

    RTL                                   synthesised netlist
    u_counters step[i][b]                 step[0][4i+b]
    u_ingress group_select[0..7][0..11]   group_select[0][0..95]
    u_parser parsed_key[0..7][0..29]      parsed_key[0..1][0..119]
    u_parser parsed_rank                  (joined the same way)

The check pairs registers by name, so 138 RTL registers found no partner,
and some flops paired with the wrong register (``parsed_key[1][0..29]``
holds the RTL's ``parsed_key[4]``). Everything these feed then differed:
the parser's pair registers, pipe B's lookup issue and its 42 macro
inputs, the ingress owner and code fields, eight of the nine counters and
``u_rewrite.rw_data``. Arrays that the memory pass left alone (``count``,
``flit_seq``, ``flit_stamp``, ``resolved``) kept matching names. Pipe B's
``read_pending`` and ``tbl_rdata`` have no RTL partner for another reason:
nothing reads ``tbl_rdata_b``, hierarchical synthesis keeps them and the
flattened RTL drops them. They only raise a note.

``flow/synth_arrays.tcl`` now runs at the start of synthesis (the
``SYNTH_CANONICALIZE_TCL`` hook of the flow scripts) and maps every named
array to flops one word at a time, then splits the word nets into bits.
The rtl check ran on the post-synthesis netlist (``floorplan.odb``, through
a scratch copy of the configuration with only ``[files] odb`` changed),
once before and once after:

================================= ====================== =======================
rtl check, post-synthesis netlist Before                 After
================================= ====================== =======================
Verdict                           FAIL, 332 s            pass, 380 s
Registers                         3,026 of 21,806 differ 21,813 of 21,877 proved
Macro inputs                      42 of 418 differ       418 of 418 proved
Registers without a partner       138 RTL, 30 netlist    none
Resting on 64 random runs         66                     64
================================= ====================== =======================

The 64 points that rest on random runs are ``u_crc.remainder`` and
``u_egress.tx_crc_field``, which the check could not prove in its time and
found no difference for in 64 runs of 20,000 cycles. Synthesis gives
73,819 cells (73,716 before) with the same 21,873 flops, and the flow
through global placement passed on it. The routed run ``route-5`` predates
this change, so its rtl check still fails, and equiv, gatesim and the
bench have not yet run on the new netlist.
