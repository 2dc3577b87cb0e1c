# ============================================================================
# workload_power.tcl -- power of each part of the top, linked flat
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc spef_header {path key} {
  set file [open $path]
  set value ""
  while {[gets $file text] >= 0 && ![string match "\*D_NET*" $text]} {
    if {[regexp "^\\*$key\\s+\"?(\[^\"\]+)\"?\\s*$" $text -> value]} break
  }
  close $file
  return $value
}

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

set out  [setting POWER_OUT]
set tile [setting POWER_TILE_MODULE]

if {[catch {

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib [setting POWER_LIBS] {
  read_liberty $lib
}
read_verilog [setting POWER_TILE_NETLIST]
read_verilog [setting POWER_TOP_NETLIST]
if {![link_design [setting POWER_TOP]]} {
  error "the top could not be linked"
}

set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    dict incr unlinked [get_name [$instance cell]]
  }
}
if {[dict size $unlinked]} {
  error "cells without a model: [dict keys $unlinked]"
}

set tiles {}
foreach instance [get_cells *] {
  if {![$instance is_leaf] && [get_name [$instance cell]] eq $tile} {
    lappend tiles [get_full_name $instance]
  }
}
puts "LINKED [sta::network_leaf_instance_count] cells, [llength $tiles] tiles"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {path args} {
  set divider [spef_header $path DIVIDER]
  sta::set_path_divider [expr {$divider eq "" ? "/" : $divider}]
  set read [read_spef {*}$args $path]
  sta::set_path_divider /
  if {!$read} {
    error "$path could not be read"
  }
}

read_parasitics [setting POWER_TOP_SPEF]
foreach instance $tiles {
  read_parasitics [setting POWER_TILE_SPEF] -path $instance
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Only the mode's drivers and loads are taken from its SDC. With its clocks
# defined, every pin of a clock network, gated or not, would count at the
# clock's full rate, so the clocks are left out and the clock nets take
# their simulated activity like every other net.
set applied {}
foreach text [split [read_text [setting POWER_SDC]] \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $text -> command]} {
    eval [string trim $text]
    lappend applied $command
  }
}
if {[lsort $applied] ne {set_driving_cell set_load}} {
  error "the SDC gives '$applied', not one set_driving_cell and one set_load"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# One line for each net: its full name, transitions per second and duty
set file [open [setting POWER_ACTIVITY]]
while {[gets $file text] >= 0} {
  set fields [split $text \t]
  set activity([lindex $fields 0]) [lrange $fields 1 2]
}
close $file

set annotated 0
set missing [open $out/unannotated.txt w]
foreach port [get_ports *] {
  set name [plain_name $port]
  if {![info exists activity($name)]} {
    puts $missing $name
    continue
  }
  if {[get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}

set pins 0
foreach instance [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set name [plain_name [$pin net]]
    if {[info exists activity($name)]} {
      sta::set_power_pin_activity $pin {*}$activity($name)
      incr annotated
    } else {
      puts $missing [plain_name $pin]
    }
  }
}
close $missing
puts "ANNOTATED $annotated of $pins pins"

# ----------------------------------------------------------------------------
# Power of each part
# ----------------------------------------------------------------------------

# Parts: each tile copy by its instance, the banks, and the top's own cells
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tpart\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_name [$instance cell]]
  set part [lindex [split $name /] 0]
  if {$part eq $name} {
    set part [expr {[string match fakeram_* $cell] ? "banks" : "top"}]
  }
  puts $table [join [list $name $cell $part {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
}
close $table

} error]} {
  puts "Error: $error"
  exit 1
}
puts "POWER FINISHED"
