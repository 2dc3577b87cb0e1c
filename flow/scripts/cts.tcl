# ============================================================================
# cts.tcl -- clock tree, timing repair at both corners, legalization
# ============================================================================

set checkpoint $::env(OUT)/place.odb
set corners    {SS FF}
source $::env(SCRIPTS)/load.tcl
source $::env(SCRIPTS)/checks.tcl
source $::env(SCRIPTS)/report.tcl
set reports $::env(OUT)/reports/cts
file mkdir $reports

read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate (51 ohm/um) is that of the thin layers,
# but the tree is routed on the upper ones.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Root gate
# ----------------------------------------------------------------------------

# The clock pin drives exactly one cell, the tile's root gate.
set block      [ord::get_db_block]
set clock_net  [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set root_pins  [$clock_net getITerms]
if {[llength $root_pins] != 1} {
  utl::error FLW 100 "$::env(CLOCK_PORT) drives [llength $root_pins] pins, not the root gate alone"
}
set gate      [[lindex $root_pins 0] getInst]
set root_cell [[$gate getMaster] getName]
if {![string match ICG* $root_cell]} {
  utl::error FLW 101 "$::env(CLOCK_PORT) drives [$gate getName] ($root_cell), not a clock gate"
}

# The gate goes next to the clock pin, so that it sees almost none of the
# tree's delay and its enable keeps nearly the whole period.
set dbu     [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
set gate_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$gate getMaster] getWidth] / 2}]
set gate_y  [expr {[[$block getCoreArea] yMin]}]
lassign [$gate getLocation] placed_x placed_y
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
detailed_placement
utl::info FLW 102 [format "root gate %s moved from (%.2f, %.2f) to (%.2f, %.2f) um" [$gate getName] \
                    [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] \
                    [expr {[lindex [$gate getLocation] 0] / double($dbu)}] \
                    [expr {[lindex [$gate getLocation] 1] / double($dbu)}]]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree starts at the root gate and is built below every stage gate.
# LVT buffers only, so that the tree has one flavour at every corner. The
# builder's dummy loads are left out, because it finds no layout for the
# clock inverter that it picks for them (CTS-0118).
clock_tree_synthesis \
  -buf_list  $::env(CTS_BUFFERS) \
  -root_buf  $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# is known only now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary $reports/before_repair

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Scan shift shares the hold paths of the chains, so the shift enable and
# test mode are left free while hold is repaired, as in placement.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} {
    lappend held $port $value
    unset_case_analysis $port
  }
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# The kit's hold delay cells are fractional drives, which the dont-use list
# bars for logic. They give several times the delay of a buffer for the
# same area, so hold repair may use them.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt

foreach {port value} $held {
  set_case_analysis $value $port
}

global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_ports_placed
check_supplies $reports/supplies.txt
check_constraints $reports/check_setup.txt

report_outline $reports/outline.txt
set slvt [report_cells $reports/cells.txt]
report_clock_tree $reports/clock.txt $::env(CLOCK_PORT)
set wns [report_corner_timing $reports/timing $corners]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

if {$wns < $::env(WNS_LIMIT)} {
  utl::warn FLW 103 "WNS $wns ps after the tree is below the target of $::env(WNS_LIMIT) ps, see $reports/timing"
}
if {$slvt > $::env(SLVT_LIMIT)} {
  utl::warn FLW 41 [format "SLVT share %.1f %% is above the limit of %s %%" $slvt $::env(SLVT_LIMIT)]
}

write_db $::env(OUT)/cts.odb
