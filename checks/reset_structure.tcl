# ============================================================================
# reset_structure.tcl -- reset synchronizer structure of the top netlist
# ============================================================================

set failures 0

proc verdict {ok rule text} {
  puts [format "%s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $text]
  if {!$ok} {
    incr ::failures
  }
}

proc fail {text} {
  puts "FAIL  setup                      $text"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Netlist and views
# ----------------------------------------------------------------------------

set netlist  [need_file [setting STRUCTURE_NETLIST build/xrf_top/synth.v]]
set views    [setting STRUCTURE_TILE_VIEWS build/xrf_tile/views/final]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

source [need_file $platform/liberty_suppressions.tcl]
read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [need_file $platform/lef/fakeram_256x128.lef]
read_lef [need_file $views/xrf_tile.lef]

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $libs] != 1} {
      fail "no single $group $vt slow library in $platform/lib/NLDM"
    }
    read_liberty [lindex $libs 0]
  }
}
read_liberty [need_file $platform/lib/NLDM/fakeram_256x128.lib]
read_liberty [need_file $views/xrf_tile_SS.lib]

read_verilog $netlist
link_design xrf_top

# Mode func: the paths that test_mode and scan_en switch on don't count.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc name {object} {
  get_full_name $object
}

proc cell_of {pin} {
  get_cells -of_objects $pin
}

proc master {cell} {
  get_property $cell ref_name
}

# Endpoints in mode func behind an output pin, without the scan inputs, which
# carry no function there
proc endpoints {pin} {
  set found {}
  foreach endpoint [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled] {
    if {![get_property $endpoint is_port] && [get_property $endpoint lib_pin_name] eq "SI"} {
      continue
    }
    lappend found $endpoint
  }
  return $found
}

# The input pins on a net, behind any buffers and inverters, without the
# scan inputs
proc direct_loads {pin} {
  set loads {}
  set queue [list $pin]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    if {[sta::object_type $driver] eq "Port"} {
      set net [get_nets [name $driver]]
    } else {
      set net [get_nets -of_objects $driver]
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [cell_of $load]
      if {[regexp {^(BUF|INV|HB)} [master $cell]]} {
        lappend queue [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load lib_pin_name] ne "SI"} {
        lappend loads $load
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend loads $port
      }
    }
  }
  return $loads
}

# A bypass cell takes test_mode on one of its inputs, behind any buffers.
set bypass_cells [dict create]
foreach load [direct_loads [get_ports test_mode]] {
  if {![get_property $load is_port]} {
    dict set bypass_cells [name [cell_of $load]] 1
  }
}

proc is_bypass {pin} {
  expr {![get_property $pin is_port] && [dict exists $::bypass_cells [name [cell_of $pin]]]}
}

proc is_clock_gate {pin} {
  expr {![get_property $pin is_port] && [string match ICG* [master [cell_of $pin]]]}
}

proc is_macro {pin} {
  expr {![get_property $pin is_port] && [master [cell_of $pin]] in {xrf_tile fakeram_256x128}}
}

proc pin_names {pins} {
  listed [lmap pin $pins {name $pin}]
}

# Names for a result line, the first twenty of them
proc listed {names} {
  set names [lsort $names]
  if {[llength $names] > 20} {
    return "[join [lrange $names 0 19] {, }] and [expr {[llength $names] - 20}] more"
  }
  return [join $names {, }]
}

# The one flop whose data input is among the pins
proc flop_at_data {pins} {
  set flops {}
  foreach pin $pins {
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"} {
      lappend flops [cell_of $pin]
    }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Synchronizers and settling flops
# ----------------------------------------------------------------------------

set reset_roots  {}
set early_checks 0
foreach domain {exch fab} {
  set port [get_ports ${domain}_rst_n]

  # The pin reaches the asynchronous resets of the two synchronizer flops
  # and, in mode func, nothing else.
  set stages {}
  set other  {}
  foreach endpoint [endpoints $port] {
    if {[get_property $endpoint is_port]} {
      lappend other $endpoint
    } elseif {[get_property $endpoint lib_pin_name] eq "RESETN" && [string match DFFASRHQN* [master [cell_of $endpoint]]]} {
      lappend stages [cell_of $endpoint]
    } elseif {![is_bypass $endpoint]} {
      lappend other $endpoint
    }
  }
  verdict [expr {[llength $stages] == 2 && [llength $other] == 0}] $domain/pin \
    "${domain}_rst_n reaches [llength $stages] DFFASRHQN reset pins and [llength $other] other pins [pin_names $other]"
  if {[llength $stages] != 2} {
    fail "${domain}_rst_n has no synchronizer of two DFFASRHQN flops"
  }

  # The first stage is the one that reaches the other's data input.
  set first_out  [get_pins -of_objects [lindex $stages 0] -filter "direction == output"]
  set second_out [get_pins -of_objects [lindex $stages 1] -filter "direction == output"]
  if {[name [lindex $stages 1]] ni [lmap cell [flop_at_data [endpoints $first_out]] {name $cell}]} {
    set stages [lreverse $stages]
    lassign [list $second_out $first_out] first_out second_out
  }
  set second_data [get_pins -of_objects [lindex $stages 1] -filter "lib_pin_name == D"]

  # First stage: the second stage's data input alone
  set loads [direct_loads $first_out]
  set reach [endpoints $first_out]
  verdict [expr {[pin_names $loads] eq [pin_names $second_data] && [pin_names $reach] eq [pin_names $second_data]}] \
    $domain/first_stage "[name [lindex $stages 0]] has [llength $loads] loads and [llength $reach] endpoints:\
      [listed [lsort -unique [lmap pin [concat $loads $reach] {name $pin}]]]"

  # Second stage: the first settling flop and bypass cells alone
  set loads  [direct_loads $second_out]
  set settle [flop_at_data $loads]
  set bypass {}
  set other  {}
  foreach pin $loads {
    if {[is_bypass $pin]} {
      lappend bypass $pin
    } elseif {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} {
      lappend other $pin
    }
  }
  verdict [expr {[llength $settle] == 1 && [llength $other] == 0}] $domain/second_stage \
    "[name [lindex $stages 1]] loads [llength $settle] flop data inputs, [llength $bypass] bypass cells\
      and [llength $other] other pins [pin_names $other]"
  if {[llength $settle] != 1} {
    fail "the second synchronizer stage of $domain has no single settling flop"
  }

  # The early reset, the second stage through its test bypass, gates the
  # read and AHB handshakes at once, as the interface specifies. Through the
  # handshakes it also reaches the data inputs of their flops, one or two
  # edges before the synchronous reset clears them. Those are listed, not
  # failed, because the interface lets a transfer that the reset cuts be
  # lost. The early reset must reach no clock gate, macro or asynchronous pin.
  set first_settle [lindex $settle 0]
  set ports {}
  set flops {}
  set bad   {}
  foreach endpoint [endpoints $second_out] {
    if {[get_property $endpoint is_port]} {
      lappend ports $endpoint
    } elseif {[cell_of $endpoint] eq $first_settle} {
      continue
    } elseif {[is_clock_gate $endpoint] || [is_macro $endpoint] || [get_property $endpoint lib_pin_name] ne "D"} {
      lappend bad $endpoint
    } else {
      lappend flops $endpoint
    }
  }
  verdict [expr {[llength $bad] == 0}] $domain/early_reset \
    "reaches ports [pin_names $ports], [llength $flops] flop data inputs and [llength $bad] gate, macro or other pins\
      [pin_names $bad]"
  set units [dict create]
  foreach pin $flops {
    dict incr units [regsub {\.[^.]*$} [name [cell_of $pin]] {}]
  }
  dict for {unit count} $units {
    puts [format "INFO  %-26s %d flop data inputs in %s" $domain/early_reset $count $unit]
  }

  # Settling flops: plain flops in a chain, the second feeding bypass cells
  set reach  [endpoints [get_pins -of_objects $first_settle -filter "direction == output"]]
  set second [flop_at_data $reach]
  verdict [expr {[llength $second] == 1 && [llength $reach] == 1 && ![string match DFFASRHQN* [master $first_settle]]}] \
    $domain/settle_first "[name $first_settle] ([master $first_settle]) reaches [pin_names $reach]"
  if {[llength $second] != 1} {
    fail "the first settling flop of $domain feeds no single second one"
  }
  set second_settle [lindex $second 0]
  set loads [direct_loads [get_pins -of_objects $second_settle -filter "direction == output"]]
  set other {}
  foreach pin $loads {
    if {![is_bypass $pin]} {
      lappend other $pin
    }
  }
  verdict [expr {[llength $loads] > 0 && [llength $other] == 0 && ![string match DFFASRHQN* [master $second_settle]]}] \
    $domain/settle_second "[name $second_settle] ([master $second_settle]) loads [llength $loads] bypass cells and\
      [llength $other] other pins [pin_names $other]"
  lappend reset_roots $domain $second_settle
}

# ----------------------------------------------------------------------------
# Synchronous resets and gate enables
# ----------------------------------------------------------------------------

# The internal exchange reset comes from the hold register behind the
# settling flops, the fabric one from the second settling flop itself.
set exch_settle [dict get $reset_roots exch]
set hold_flops {}
foreach endpoint [endpoints [get_pins -of_objects $exch_settle -filter "direction == output"]] {
  lappend hold_flops {*}[flop_at_data [list $endpoint]]
}
set hold {}
foreach cell $hold_flops {
  if {[string match *hold_q* [name $cell]]} {
    lappend hold $cell
  }
}
verdict [expr {[llength $hold] == 1}] exch/hold \
  "the second settling flop feeds [llength $hold_flops] hold flops: [listed [lmap cell $hold_flops {name $cell}]]"
if {[llength $hold] != 1} {
  fail "no single hold register behind the exchange settling flops"
}

set sources [list exch/hold $hold exch/settle $exch_settle fab/settle [dict get $reset_roots fab]]
set reached [dict create]
set gates   [dict create]
foreach {source cell} $sources {
  foreach endpoint [endpoints [get_pins -of_objects $cell -filter "direction == output"]] {
    if {[get_property $endpoint is_port]} {
      continue
    }
    if {[is_clock_gate $endpoint]} {
      dict lappend gates [name [cell_of $endpoint]] $source
    } elseif {![is_macro $endpoint]} {
      dict lappend reached [name [cell_of $endpoint]] $source
    }
  }
}

# Every flop that synthesis mapped from a register with an active-low
# synchronous reset must see an internal reset. Those with an active-high
# clear include functional clears and are only counted.
set missing {}
set named   0
foreach cell [get_cells -hierarchical *] {
  if {[regexp {\$_SDFF(?:C?E)?_[NP]N[01]} [name $cell]]} {
    incr named
    if {![dict exists $reached [name $cell]]} {
      lappend missing [name $cell]
    }
  }
}
set counts [dict create]
dict for {flop from} $reached {
  foreach source [lsort -unique $from] {
    dict incr counts $source
  }
}
set parts {}
dict for {source count} $counts {
  lappend parts "$count from $source"
}
verdict [expr {[llength $missing] == 0}] resets/flops \
  "[dict size $reached] flop data inputs see an internal reset ([join $parts {, }]). $named flops have an\
    active-low reset in their names, [llength $missing] of them see none [listed $missing]"

# A gate whose enable is a register, as the block-root gate's is, is forced
# through it when the register's data input sees the exchange settling
# flop, since the register then turns on at the edge at which the internal
# reset is asserted.
proc enable_register {gate} {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [cell_of $driver]
    if {[regexp {^(SDF|DFF)} [master $cell]]} {
      return $cell
    }
    if {![regexp {^(BUF|INV|HB)} [master $cell]]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set register [enable_register $cell]
  if {![dict exists $gates [name $cell]] && $register ne "" && [dict exists $reached [name $register]] &&
      "exch/settle" in [dict get $reached [name $register]]} {
    dict lappend gates [name $cell] "enable register [name $register]"
    puts "INFO  resets/gates               [name $cell] is forced through its enable register [name $register]"
  }
}

# A gate that no internal reset forces may clock no flop that a reset
# reaches, directly or through the gates below it, and no macro.
set below [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  dict set below [name $cell] [direct_loads [get_pins -of_objects $cell -filter "direction == output"]]
}

proc blocked {gate} {
  set found {}
  foreach pin [dict get $::below $gate] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [name [cell_of $pin]]
    if {[dict exists $::below $cell]} {
      lappend found {*}[blocked $cell]
    } elseif {[dict exists $::reached $cell] || [is_macro $pin]} {
      lappend found $cell
    }
  }
  return $found
}

set clocked 0
dict for {gate pins} $below {
  incr clocked [llength $pins]
}
set free    {}
set blocked {}
foreach gate [lsort [dict keys $below]] {
  if {![dict exists $gates $gate]} {
    lappend free $gate
    foreach cell [blocked $gate] {
      lappend blocked "$cell behind $gate"
    }
  }
}
verdict [expr {[llength $blocked] == 0}] resets/gates \
  "[dict size $gates] of [dict size $below] clock-gate enables, with $clocked clock pins below them, see an internal\
    reset. The [llength $free] others ([join $free {, }]) clock [llength $blocked] flops or macros that a reset\
    reaches [listed $blocked]"

# Each tile's reset and gate enable pins come from flops that an internal
# reset reaches.
set tile_pins 0
set bad_pins  {}
foreach tile [get_cells -hierarchical -filter "ref_name == xrf_tile"] {
  foreach pin_name {exch_rst_n clk_en} {
    incr tile_pins
    set pin [get_pins -of_objects $tile -filter "lib_pin_name == $pin_name"]
    set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
    set ok [expr {[llength $starts] == 1}]
    foreach start $starts {
      if {[get_property $start is_port] || ![dict exists $reached [name [cell_of $start]]]} {
        set ok 0
      }
    }
    if {!$ok} {
      lappend bad_pins "[name $pin] from [pin_names $starts]"
    }
  }
}
verdict [expr {$tile_pins == 16 && [llength $bad_pins] == 0}] resets/tiles \
  "$tile_pins tile reset and enable pins, [llength $bad_pins] not driven by a reset flop [listed $bad_pins]"

puts [format "reset structure: %s, %d rules failed" [file tail $netlist] $failures]
exit [expr {$failures > 0}]
