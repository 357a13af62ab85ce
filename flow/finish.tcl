# Filler cells, supply connections, final database, DEF and GDS
set_thread_count $::env(NUM_CORES)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db build/tlr/eco.odb
source flow/corners.tcl
set block [ord::get_db_block]

# filler cells
# Every gap in every row is filled and the taps stay where they are. The
# placer wants fillers of each threshold voltage, to match the implant of
# the cells beside a gap. Decap cells are left out: placed after routing,
# they can break spacing to the wires above them.
filler_placement {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
check_placement -verbose

# supplies
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}

# final database and DEF
# Both are written before extraction, which drops the router's patches.
write_db build/tlr/final.odb
write_def build/tlr/final.def

# GDS
# KLayout reads the DEF with the platform's layer map and the LEFs, then
# takes each cell's layout from the kit's GDS, so the cells stay instances.
# The LEF paths in the technology file count from the DEF's folder. The
# SRAM macros have no layout in the kit and stay empty.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set cell_layouts {}
foreach flavour {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    lappend cell_layouts $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
lappend lefs $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram7_64x28.lef
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output build/tlr/final.lyt \
    --lef-files {*}$lefs \
    --reference-dir build/tlr

set ::env(GDS_ALLOW_EMPTY) {fakeram7_.*}
exec klayout -zz \
    -rd design_name=[$block getName] \
    -rd in_def=build/tlr/final.def \
    -rd in_files=[join $cell_layouts] \
    -rd seal_file= \
    -rd out_file=build/tlr/final.gds \
    -rd tech_file=build/tlr/final.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# timing on extracted parasitics
# Timing reads the extraction back from SPEF, once for each corner, as
# sign-off does. Taken straight from the extractor, the same parasitics gave
# a clock 50 ps earlier at SS.
set ::clock_tree_built 1
read_sdc constraints/tlr_func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/tlr/final.spef
read_spef -corner ss build/tlr/final.spef
read_spef -corner ff build/tlr/final.spef
foreach clock {clk hclk} {
    report_checks -corner ss -path_delay max -path_group $clock -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_checks -corner ff -path_delay min -path_group $clock -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
