# Patch cone of revision B on the base revision's routed layout: libraries, cut
# points and the cone's timing budget. With ECO_BUDGET set, the script writes the
# budget and ends. Both ECO scripts source it.

# Libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib

# Routed layout and its constraints
read_db $::env(ECO_SOURCE)
read_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] routing_layers.tcl]
source [file join [file dirname [info script]] wire_rc.tcl]
set block [ord::get_db_block]

# The layout is extracted as sign-off extracts it, by the open extractor with
# the kit's via resistances (flow/extract_signoff.tcl), as in the timing ECO.
# Sign-off scales the one nominal extraction by 1.12 at the slow corner and
# 0.88 at the fast one.
set extract_script [file join [file dirname [info script]] extract_signoff.tcl]
set ::env(EXTRACT_LEFS) [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set ::env(EXTRACT_RULES) $platform/IHP_rcx_patterns.rules

proc read_extracted {stem} {
  write_def $stem.def
  set ::env(EXTRACT_DEF) $stem.def
  set ::env(EXTRACT_SPEF) $stem.spef
  exec openroad -no_splash -exit $::extract_script > $stem.extract.log 2>@1
  file delete $stem.def
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set nominal [open $stem.spef]
    set scaled [open ${stem}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    read_spef -corner $corner ${stem}_$corner.spef
    file delete ${stem}_$corner.spef
  }
  file delete $stem.spef
}

proc report_slack {} {
  report_tns -digits 3
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 3
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 3
  }
}

# Cut points of the patch cone
# The cone is qp_steer_bounds as synthesized alone. Its inputs are the registers of the
# step's steering bounds, the element index at stage 3 of the projection and the sample's
# flag 0. Each output takes over the loads that its bound register drives in the projection.
# Its registers run on the stage's clock and join the leaf, reset and scan chain of a
# register nearby.
set cut {}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set cut "steer_min\[$bit\]" "u_port.u_regs.step_cfg\[$bit\]"
  dict set cut "steer_max\[$bit\]" "u_port.u_regs.step_cfg\[[expr {$bit + 32}]\]"
  dict set cut "low\[$bit\]" "u_port.u_regs.step_cfg\[$bit\]"
  dict set cut "high\[$bit\]" "u_port.u_regs.step_cfg\[[expr {$bit + 32}]\]"
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set cut "index\[$bit\]" "u_qp.u_stage.element\[3\]\[[expr {$bit + 1}]\]"
}
dict set cut halve "u_port.u_state.sample_flags\[0\]"
set prefix u_qp.u_stage.u_steer_bounds.

# Is this load only on a scan path, directly or through buffers?
proc scan_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  set kinds {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend kinds [scan_only $load]
      }
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] != 1} {
    error "buffer [$inst getName] drives scan and functional loads, or none"
  }
  return $kinds
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Timing pin of a layout pin
proc timing_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  set net_name [string map {\\ {}} [[$iterm getNet] getName]]
  foreach pin [get_pins -of_objects [get_nets [string map {[ \\[ ] \\]} $net_name]]] {
    if {[get_full_name $pin] eq $name} {
      return $pin
    }
  }
  error "no timing pin $name"
}

proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Source of a clock or reset net, through the buffers of its tree
# A clock tree may also be built of inverter pairs, which a clock query passes
# through; a root reached through an odd number of them is named as inverted.
proc tree_root {net {through_inverters 0}} {
  set inverted 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set suffix [expr {$inverted ? " inverted" : ""}]
    if {$driver eq ""} {
      return "[$net getName]$suffix"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_inverters && [string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|clkbuf)} $master]} {
      return "[$inst getName]$suffix"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no source found for [$net getName]"
}

proc nearest {insts x y} {
  set best ""
  set best_distance ""
  foreach inst $insts {
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set stem [file rootname $::env(ECO_DB)]
read_extracted ${stem}_before

# Latest clock of the bound registers, which the cone's registers take over
set bound_arrival 0.0
foreach name [dict values $cut] {
  if {![string match u_port.u_regs.step_cfg* $name]} continue
  set register [[output_driver [$block findNet $name]] getInst]
  set bound_arrival [expr {max($bound_arrival, [get_property [timing_pin [$register findITerm CLK]] arrival_max_rise])}]
}

# Timing budget of the cone
# Inputs arrive as their registers launch them, and each output is needed when the
# projection needed the bound that it replaces, less a margin for the new wires. The
# cone's registers are clocked as late as the bound registers. Without that latency
# synthesis takes them to launch 2 ns early and leaves a gate and an inverter between
# a register and its bound.
#
# The paths into the cone's registers get a further margin (ECO_REGISTER_MARGIN, ns)
# where the cone is to stand on spare cells. Those sit in a fixed grid and are never
# sized, and without the margin the flag's path to the registers came out eleven gates
# deep and 1.0 ns short after the route. The margin is written as setup uncertainty,
# and the output delays are lowered by as much, so the bound paths keep their budget.
if {[info exists ::env(ECO_BUDGET)]} {
  set margin 0.15
  set register_margin [expr {[info exists ::env(ECO_REGISTER_MARGIN)] ? $::env(ECO_REGISTER_MARGIN) : 0.0}]
  set period [get_property [get_clocks clk_core] period]
  set budget [open $::env(ECO_BUDGET) w]
  puts $budget "create_clock -name clk_core -period $period \[get_ports clk\]"
  if {$register_margin > 0} {
    puts $budget [format "set_clock_uncertainty -setup %.3f \[get_clocks clk_core\]" $register_margin]
  }
  puts $budget [format "set_clock_latency %.3f \[get_clocks clk_core\]" $bound_arrival]
  puts $budget "set_false_path -from \[get_ports rst_n\]"
  dict for {port name} $cut {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "cut point $port: no net $name"
    }
    if {[regexp {^(low|high)} $port]} {
      set required {}
      foreach iterm [functional_loads $net] {
        set pin [timing_pin $iterm]
        lappend required [expr {[get_property $pin arrival_max] + [get_property $pin slack_max]}]
      }
      set delay [expr {$period - [tcl::mathfunc::min {*}$required] + $margin - $register_margin}]
      puts $budget [format "set_output_delay -clock clk_core %.3f \[get_ports {%s}\]" $delay $port]
    } else {
      set pin [timing_pin [output_driver $net]]
      puts $budget [format "set_input_delay -clock clk_core %.3f \[get_ports {%s}\]" \
        [get_property $pin arrival_max] $port]
    }
  }
  close $budget
  exit
}

