# Synthesis of bulawayo_wdf: engine count, output folder, SDC, RTL files

lassign $argv engines out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set_thread_count 4

# libraries, standard cells first since they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The LEFs give the wires of the process. Without them the library's wire
# load model is taken, which overstates the wires of a die this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells that the layout flow bars
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# design
read_rtl -top bulawayo_wdf -parameter ENGINES=$engines {*}$rtl_files

# Every register of the RTL keeps its name, value and polarity, so that the
# sign-off comparison with the RTL can pair them. Constant and duplicate
# registers stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay whether or not their enable is constant.
set clock_gates [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# build
synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/bulawayo_wdf.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt

# cell count, also without buffers and ties
set total 0
set buffers 0
set ties 0
set macro_count 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr ties
    }
}
set count_file [open $out_dir/cell_count.txt w]
puts $count_file "engines $engines"
puts $count_file "cells $total"
puts $count_file "buffers $buffers"
puts $count_file "ties $ties"
puts $count_file "cells_without_buffers_ties [expr {$total - $buffers - $ties}]"
puts $count_file "macros $macro_count"
puts $count_file "area_um2 [format %.0f $area]"
puts $count_file "macro_area_um2 [format %.0f $macro_area]"
puts $count_file "worst_setup_slack_ns [format %.3f [worst_slack -max]]"

# The estimate's slack counts the buffers that are left to layout, which the
# slack above, by fan-out alone, does not.
set estimate_file [open $out_dir/estimate.txt]
set estimate_slack {}
foreach line [split [read $estimate_file] \n] {
    if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> slack]} {
        lappend estimate_slack $slack
    }
}
close $estimate_file
puts $count_file "estimated_setup_slack_ns [lindex [lsort -real $estimate_slack] 0]"
close $count_file
