# Worst paths of a level

set check_name report_paths
source scripts/check_common.tcl
source flow/settings/common.tcl

# Take the level, mode, corner, endpoint count and report folder from the environment
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports/paths"}]
file mkdir $report_dir/$level

# Read the sign-off run's netlist and parasitics, with memories and tiles by their timing views
set netlist [need_file build/signoff/$level/layout/final.v]
set spef [need_file build/signoff/$level/parasitics/$corner_suffix($corner).spef]
read_liberty [need_file [cell_lib $corner]]
foreach lib [sram_libs $corner] { read_liberty [need_file $lib] }
if {$level eq "wrangel_rte"} { read_liberty [need_file build/rte_tile/rte_tile_$corner.lib] }
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc [need_file constraints/${level}_$mode.sdc]

# List each endpoint with its slack, startpoint and the driver of its net
proc endpoint_lines {kind} {
    global count
    set lines {}
    foreach path [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set end [get_full_name [$path pin]]
        set start [get_full_name [$path startpoint]]
        set driver ""
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [$path pin]] -filter "direction == output"] {
            set driver "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
        }
        lappend lines [format "%-5s %8.3f  %s -> %s  driver %s" $kind [expr {[$path slack] * 1e9}] $start $end $driver]
    }
    return $lines
}

set out [open $report_dir/$level/${mode}_$corner.txt w]
puts $out "$level, mode $mode, corner $corner: netlist $netlist, parasitics $spef"
foreach kind {max min} {
    foreach line [endpoint_lines $kind] { puts $out $line }
}

# List each memory's worst read path and worst input path
foreach memory [get_cells -quiet -hierarchical *.u_macro] {
    foreach {class direction} {read -from input -to} {
        set path [lindex [find_timing_paths $direction $memory -path_delay max -group_path_count 1] 0]
        if {$path eq ""} continue
        puts $out [format "memory %-20s %-5s %8.3f  %s" [get_full_name $memory] $class [expr {[$path slack] * 1e9}] \
            [get_full_name [$path pin]]]
    }
}

# The memory test's worst setup and hold, on the paths from and to its controller and compare stages, into the
# memories' BIST inputs and into the register file's word of the chains
if {$level eq "wrangel_rte"} {
    set test_cells [get_cells -quiet {u_mbist.* *.u_test.*}]
    set test_ends [concat [get_pins -quiet -of_objects $test_cells -filter "direction == input"] \
        [get_pins -quiet {*.u_macro/A_BIST_* *.u_macro/B_BIST_*}] [get_pins -quiet {u_regs.chain_word*/D}]]
    puts $out "memory test: [llength $test_cells] cells of the controller and the stages, [llength $test_ends] pins"
    foreach kind {max min} {
        foreach {direction objects} [list -from $test_cells -to $test_ends] {
            set path [lindex [find_timing_paths $direction $objects -path_delay $kind -group_path_count 1 \
                                  -sort_by_slack] 0]
            if {$path eq ""} {
                puts $out "memory test: no path $direction its cells"
                continue
            }
            puts $out [format "memory test %-5s %-5s %8.3f  %s -> %s" $kind $direction [expr {[$path slack] * 1e9}] \
                [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        }
    }
}
close $out
tee -file $report_dir/$level/${mode}_$corner.txt -append -quiet \
    {report_checks -path_delay max -fields {slew cap fanout} -digits 3}
tee -file $report_dir/$level/${mode}_$corner.txt -append -quiet \
    {report_checks -path_delay min -fields {slew cap fanout} -digits 3}
puts "report_paths: $report_dir/$level/${mode}_$corner.txt"
