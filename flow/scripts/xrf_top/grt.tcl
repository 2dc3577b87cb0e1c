# ============================================================================
# grt.tcl -- block top global routing, repair in both modes
# ============================================================================

set checkpoint $::env(OUT)/cts.odb
set corners    {SS FF}
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl
source $::env(SCRIPTS)/report.tcl
set reports $::env(OUT)/reports/grt
file mkdir $reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# The constraints come after the parasitics, so that the sign-off helper
# picks the ports' reference register on the global routes' delays.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_corner_timing $reports/global_before_repair [list SS FF]

# ----------------------------------------------------------------------------
# Port hold margin
# ----------------------------------------------------------------------------

# Hold at the port registers depends on their clock arrival against the
# reference register, and extraction moved the two apart: the read request
# inputs passed hold at global route in run R14 and missed by 19.7 ps at
# sign-off, and scan_in[37] missed shift hold by 113.6 ps with no buffer on
# its path. For the repair alone, the minimum input delay of these ports is
# lowered by PORT_HOLD_MARGIN. The sign-off constraints are not changed.
proc lower_min_input_delay {clock patterns} {
  set reference [at_mean_arrival $clock]
  set ports [get_ports -filter "direction == input" $patterns]
  set_input_delay {*}$reference -min [expr {-$::env(PORT_HOLD_MARGIN)}] $ports
  utl::info FLW 140 "[llength $ports] $clock inputs repaired for hold with a margin of $::env(PORT_HOLD_MARGIN) ps"
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# As after the tree, hold is repaired with the shift enable and test mode
# free, so that the chains get their hold buffers too.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} {
    lappend held $port $value
    unset_case_analysis $port
  }
}

# Routing raised slews over the global routes' estimate: 76 pins at SS were
# over the 320 ps limit at sign-off in run R14, by up to 61.5 ps, and two
# outputs over their capacitance limit by up to 4.0 fF.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)

# Paths across the channels lost up to 55 ps of setup slack from global
# route to sign-off in run R15. Setup is repaired to a margin that covers
# this, and hold buffers may not take a path below it.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
lower_min_input_delay exch_clk $::env(PORT_HOLD_PORTS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(GRT_SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

foreach {port value} $held {
  set_case_analysis $value $port
}

# ----------------------------------------------------------------------------
# Hold in scan shift
# ----------------------------------------------------------------------------

# The setup repair above sizes cells on paths that hold only in shift mode:
# in run R14 it made the exchange reset's hold buffer a BUFx4, and shift
# removal at the reset synchronizer went from +72.7 ps after the tree to
# -83.2 ps at sign-off. The shift constraints are therefore read again here,
# as in the tree stage, and hold repaired once more.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
unset_path_exceptions -from [get_ports exch_rst_n]
unset_path_exceptions -from [get_ports fab_rst_n]
unset_path_exceptions -from [get_clocks fab_clk] -to [get_clocks exch_clk]
unset_path_exceptions -from [get_clocks exch_clk] -to [get_clocks fab_clk]
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
report_corner_timing $reports/shift_before_repair $corners

# The functional inputs keep the functional repair alone, since their shift
# budgets are the functional ones. With the scan enable held at 1 this
# session's timer passes no clock through the clock gates, so the shift
# budgets count from an ungated register that leads the mean of sign-off's
# timer by up to 180 ps at FF, and the repair would pad inputs whose shift
# hold sign-off finds met, at the cost of their setup (in trials of run R17,
# two hold cells on each tile's valid input, -134 ps of setup, and one on
# rd1_req_valid, -123 ps).
set functional_ports {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_in\[\d+\]|scan_en|test_mode|exch_rst_n|fab_rst_n)$} [get_full_name $port]]} {
    lappend functional_ports $port
  }
}
set_false_path -hold -from $functional_ports

# With the shift enable held at 1, this session's timer drops the hold
# checks at the scan flops' SI pins, which the sign-off timer keeps: in run
# R15 five scan inputs wired straight to their first flop missed shift hold
# by up to 100.8 ps with no buffer. The enable is freed for this repair
# alone. The D pins of the scan flops, which are not loaded while shifting,
# carry a hold false path here, so that shift hold buffers stay off
# functional paths, and so do the shift enable's own paths. In run R15 one such buffer took 130 ps of setup slack
# from the sync input.
unset_case_analysis [get_ports scan_en]
set functional_inputs {}
foreach scan_input [get_pins -hierarchical */SI] {
  foreach pin [get_pins -of_objects [get_cells -of_objects $scan_input]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend functional_inputs $pin
    }
  }
}
set_false_path -hold -to $functional_inputs
set_false_path -hold -from [get_ports scan_en]
utl::info FLW 141 "[llength $functional_inputs] scan flop D pins left out of the shift hold repair"

set exchange_scan [lsearch -all -inline -not -exact [lmap port [get_ports {scan_in[*]}] {get_full_name $port}] {scan_in[39]}]
lower_min_input_delay exch_clk [list {*}$exchange_scan exch_rst_n]
lower_min_input_delay fab_clk {scan_in[39] fab_rst_n}

# The tiles' scan outputs count from the same reference. Read with the
# enable held, their budget counted from an ungated register 58 ps ahead of
# sign-off's reference at FF, so that scan_out[18] showed 58 ps of hold
# slack in this timer and missed by 0.06 ps at sign-off (run R22). Their
# budget is set again from the reference with the enable free, with the
# shift constraints' minimum output delay of -22 ps (the constraints say
# why).
set tile_scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne {scan_out[39]}} {
    lappend tile_scan_outputs $port
  }
}
set_output_delay {*}[at_mean_arrival exch_clk] -min -22 $tile_scan_outputs
utl::info FLW 142 "[llength $tile_scan_outputs] tile scan outputs repaired for hold from the reference with the shift enable free"
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
unset_path_exceptions -hold -to $functional_inputs
unset_path_exceptions -hold -from [get_ports scan_en]
unset_path_exceptions -hold -from $functional_ports
set_case_analysis 1 [get_ports scan_en]
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
report_corner_timing $reports/shift $corners

read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The hold buffers come after the design repair above and load the nets
# that they join: in run R22, hold27378 put _53257_/Y (AOI21x1) at 29.7 fF
# against 23.04 fF and its own input over the slew limit. The design repair
# runs once more on the repaired netlist.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)

# ----------------------------------------------------------------------------
# Routes of the repaired nets
# ----------------------------------------------------------------------------

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

global_connect
estimate_parasitics -global_routing
check_placement -verbose -report_file_name $reports/check_placement.rpt
report_cells $reports/cells.txt
set wns [report_corner_timing $reports/global [list SS FF]]
write_db $::env(OUT)/grt.odb

# Detailed routing takes most of the stage, so it starts only from a global
# route that nearly meets timing.
set worst_hold [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF])}]
if {$wns < $::env(ROUTE_WNS_LIMIT) || $worst_hold < $::env(ROUTE_WNS_LIMIT)} {
  utl::error FLW 110 [format "setup %.1f ps, hold %.1f ps at global route, below %s ps, see %s" \
                       $wns $worst_hold $::env(ROUTE_WNS_LIMIT) $reports/global]
}
