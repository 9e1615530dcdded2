# Hand-off constraints of one mode and corner

source [file join [file dirname [file normalize [info script]]] handoff_design.tcl]
set mode $::env(MODE)
set sdc_root [file normalize $::env(SDC_ROOT)]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set mode_file [input_file $sdc_root/$sdc_dir/${level}_$mode.sdc]
set target $out/${level}_${mode}_$corner.sdc
set source_label [expr {[info exists ::env(SOURCE_LABEL)] ? $::env(SOURCE_LABEL) : "the final database"}]

# Commands that set a constraint. Each call from a file of the constraints is recorded with the
# words it was given and the file and line it came from.
set constraint_commands {
  set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock set_case_analysis set_driving_cell
  set_drive set_load set_input_transition set_timing_derate set_input_delay set_output_delay
  set_false_path set_max_delay set_min_delay set_multicycle_path set_max_transition
  set_max_capacitance set_max_fanout set_disable_timing set_clock_sense set_sense set_logic_zero
  set_logic_one set_ideal_network group_path
}
set calls {}
set sources [dict create $mode_file 1]
proc record {command operation} {
  global calls sources sdc_root
  set frame [info frame -2]
  if {[dict get $frame type] ne "source" || ![string match "$sdc_root/*" [dict get $frame file]]} {
    return
  }
  dict set sources [dict get $frame file] 1
  lappend calls [list $command [dict get $frame file] [dict get $frame line]]
}
foreach command $constraint_commands {
  trace add execution $command enter record
}

# Read the mode as sign-off does, from the constraints' root and with the tree built, so that
# the helper that the port files source measures the routed clock
set ::clock_tree_built 1
set here [pwd]
cd $sdc_root
source $mode_file
cd $here
foreach command $constraint_commands {
  trace remove execution $command enter record
}
read_spef $spef
puts "$level $mode $corner: [llength $calls] constraints read from [dict size $sources] files"

# Time as sign-off does: propagated clocks, recovery and removal, and clock gating checks
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The register that the sign-off run counted each clock's port delays from. A clock that it
# counted from its edge alone has none.
set signoff_pins [dict create]
set handle [open [input_file $::env(REFERENCE_SDC)]]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> _ clock pin]} {
    if {[dict exists $signoff_pins $clock] && [dict get $signoff_pins $clock] ne $pin} {
      error "$::env(REFERENCE_SDC) counts $clock from both [dict get $signoff_pins $clock] and $pin"
    }
    dict set signoff_pins $clock $pin
  }
}
close $handle
dict for {clock pin} $signoff_pins {
  puts "$level $mode $corner: sign-off counted $clock from $pin"
}

# Refuse a file that sets a constraint by a command that is not recorded
dict for {file _} $sources {
  set number 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    incr number
    if {[regexp {^\s*((set|create|remove|reset|group)_\w+)} $line -> word] && [lsearch -exact $constraint_commands $word] < 0} {
      error "$file:$number: $word is not carried into the hand-off constraints"
    }
  }
  close $handle
}

# Object handles as the queries that find them again. A whole bus of ports is written as name[*].
proc object_query {word} {
  set kinds [dict create Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells \
    Instance get_cells Net get_nets LibertyPort get_lib_pins]
  set groups [dict create]
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> kind] || ![dict exists $kinds $kind]} {
      return ""
    }
    switch $kind {
      Clock {set name [get_name $item]}
      LibertyCell -
      LibertyPort {set name "*/[join [lrange [split [get_full_name $item] /] 1 end] /]"}
      default {set name [get_full_name $item]}
    }
    dict lappend groups [dict get $kinds $kind] $name
  }
  if {[dict size $groups] == 0} {
    return ""
  }
  set queries {}
  dict for {query names} $groups {
    if {$query eq "get_ports"} {
      set names [whole_buses $names]
    }
    set names [lsort -dictionary -unique $names]
    if {[llength $names] == 1 && [regexp {^[\w.]+$} $names]} {
      lappend queries "\[$query $names\]"
    } else {
      lappend queries "\[$query {[join $names]}\]"
    }
  }
  if {[llength $queries] == 1} {
    return [lindex $queries 0]
  }
  return "\[concat [join $queries]\]"
}

proc whole_buses {names} {
  set buses [dict create]
  set plain {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend plain $name
    }
  }
  dict for {base bits} $buses {
    set bits [lsort -unique -integer $bits]
    if {[llength $bits] == [llength [get_ports -quiet [list "$base\[*\]"]]]} {
      lappend plain "$base\[*\]"
    } else {
      foreach bit $bits {
        lappend plain "$base\[$bit\]"
      }
    }
  }
  return $plain
}

proc word_text {word} {
  set query [object_query $word]
  if {$query ne ""} {
    return $query
  }
  if {[string is double -strict $word] || [regexp {^-?[A-Za-z_][\w]*$} $word]} {
    return $word
  }
  return [list $word]
}

proc line_text {command words} {
  join [concat $command [lmap word $words {word_text $word}]]
}

# Early and late arrival of a clock's rising edge at a register's clock pin, in the
# constraints' time unit
proc reference_arrival {pin clock} {
  if {[info commands sta::redirect_string_begin] ne ""} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
  } else {
    with_output_to_variable text {report_arrival -digits 6 $pin}
  }
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [string trim $line] -> early late]} {
      return [list $early $late]
    }
  }
  error "no rising arrival of $clock at [get_full_name $pin]: $text"
}

proc option_value {words option} {
  set at [lsearch -exact $words $option]
  return [expr {$at < 0 ? "" : [lindex $words $at+1]}]
}

# A port delay counted from a reference register becomes a number: the register's late arrival
# on the -max side and its early arrival on the -min side, added to an input delay and taken
# from an output delay, as the timer counts them
set references [dict create]
set counted [dict create]
proc resolved_delays {command words} {
  global references signoff_pins counted
  set at [lsearch -exact $words -reference_pin]
  set clock [option_value $words -clock]
  if {$at < 0} {
    if {[dict exists $signoff_pins $clock]} {
      error "$command [line_text {} $words]: sign-off counted $clock from a register, but this delay names none"
    }
    return [list $words]
  }
  set words [lreplace $words $at $at+1]
  if {![dict exists $signoff_pins $clock]} {
    return [list $words]
  }
  set pin [get_pins [dict get $signoff_pins $clock]]
  lassign [reference_arrival $pin $clock] early late
  dict set references $clock [list [get_full_name $pin] $early $late]
  set sides [lmap side {-max -min} {expr {[lsearch -exact $words $side] >= 0 ? $side : [continue]}}]
  if {[llength $sides] == 0} {
    set sides {-max -min}
  }
  set value_at -1
  for {set index 0} {$index < [llength $words]} {incr index} {
    if {[lindex $words $index] eq "-clock"} {
      incr index
    } elseif {[string is double -strict [lindex $words $index]]} {
      set value_at $index
      break
    }
  }
  if {$value_at < 0} {
    error "$command [line_text {} $words]: no delay value"
  }
  set value [lindex $words $value_at]
  set result {}
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set number [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set line [lsearch -all -inline -not -regexp [lreplace $words $value_at $value_at [format %.3f $number]] {^-(max|min)$}]
    lappend result [linsert $line 0 $side]
    foreach port [lindex $words end] {
      dict set counted $command $side $port [list $clock $arrival]
    }
  }
  return $result
}

# An exception that ignores clock latency ignored the reference register's arrival too, which
# the resolved delays now hold. Paths from or to those ports get the exception shifted by it.
# A port that an exception of its own names is left out where the original named a clock,
# since the shifted copy would name the port and outrank that exception.
proc shifted_exceptions {command words} {
  global counted named_ports
  if {[lsearch -exact $words -ignore_clock_latency] < 0} {
    return {}
  }
  if {$command ne "set_max_delay" || [lsearch -regexp $words {^-(rise|fall)_}] >= 0} {
    error "$command [line_text {} $words]: only set_max_delay with plain -from, -through and -to is carried"
  }
  set value ""
  for {set index 0} {$index < [llength $words]} {incr index} {
    if {[lindex $words $index] in {-from -to -through}} {
      incr index
    } elseif {[string is double -strict [lindex $words $index]]} {
      set value [lindex $words $index]
      break
    }
  }
  set from [option_value $words -from]
  set to [option_value $words -to]
  set through [option_value $words -through]
  set found {}
  foreach {command_name side option value_sign} {set_output_delay -max -to -1 set_input_delay -max -from 1} {
    set given [expr {$option eq "-to" ? $to : $from}]
    set groups [dict create]
    if {[dict exists $counted $command_name $side]} {
      dict for {port clock_arrival} [dict get $counted $command_name $side] {
        lassign $clock_arrival clock arrival
        set clock_named [expr {[lsearch -exact [lmap item $given {expr {[string match *_p_Clock $item] ? [get_name $item] : ""}}] $clock] >= 0}]
        if {$clock_named && [lsearch -exact [dict get $named_ports $option] $port] >= 0} {
          continue
        }
        if {$given eq "" || $clock_named || [lsearch -exact $given $port] >= 0} {
          dict lappend groups [list $clock $arrival] $port
        }
      }
    }
    dict for {clock_arrival ports} $groups {
      lassign $clock_arrival clock arrival
      set shifted [list [format %.3f [expr {$value + $value_sign * $arrival}]] -ignore_clock_latency]
      if {$option eq "-from"} {
        lappend shifted -from $ports
        if {$through ne ""} {lappend shifted -through $through}
        if {$to ne ""} {lappend shifted -to $to}
      } else {
        if {$from ne ""} {lappend shifted -from $from}
        if {$through ne ""} {lappend shifted -through $through}
        lappend shifted -to $ports
      }
      lappend found [list $clock $shifted]
    }
  }
  return $found
}

# Cells that their Liberty marks as integrated clock gates
proc clock_gate_cells {} {
  global libraries clock_gates
  if {[info exists clock_gates]} {
    return $clock_gates
  }
  set clock_gates [dict create]
  foreach file $libraries {
    set handle [open $file rb]
    set text [read $handle]
    close $handle
    if {[string match *.gz $file]} {
      set text [zlib gunzip $text]
    }
    if {[string first clock_gating_integrated_cell $text] < 0} {
      continue
    }
    set cell ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*cell\s*\(\s*"?([^\s")]+)} $line -> name]} {
        set cell $name
      } elseif {$cell ne "" && [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
        dict set clock_gates $cell 1
      }
    }
  }
  return $clock_gates
}

# The input pins that a port's constant reaches through buffers and inverters, each with the
# value it takes there
proc constant_loads {port value} {
  set loads [dict create]
  set pending [list [list [get_nets -of_objects $port] $value]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net level
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell liberty_cell]
      set buffer [expr {$master ne "NULL" && [get_property $master is_buffer]}]
      set inverter [expr {$master ne "NULL" && [get_property $master is_inverter]}]
      if {!$buffer && !$inverter} {
        dict set loads $pin $level
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        lappend pending [list [get_nets -of_objects $output] [expr {$inverter ? 1 - $level : $level}]]
      }
    }
  }
  return $loads
}

# A port held at 1 that reaches a clock gate is held at its other loads instead, as
# {value pins} pairs, with the clock gates' pins left to follow the port. OpenSTA passes no
# rising clock edge through a clock gate whose test enable is held at 1, so it would leave the
# registers behind the gate untimed where sign-off times them. Returns nothing for any other
# case analysis.
proc held_beside_clock_gates {words} {
  lassign $words value objects
  if {$value ni {1 one} || [llength $words] != 2} {
    return {}
  }
  set gates [clock_gate_cells]
  set held [dict create]
  set freed 0
  foreach object $objects {
    if {![string match *_p_Port $object]} {
      return {}
    }
    dict for {pin level} [constant_loads $object 1] {
      if {[dict exists $gates [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr freed
      } else {
        dict lappend held $level [get_full_name $pin]
      }
    }
  }
  if {$freed == 0} {
    return {}
  }
  set count [llength [concat {*}[dict values $held]]]
  puts "[lmap object $objects {get_full_name $object}]: held at $count loads, with $freed clock gate pins left free"
  return $held
}

# The comment lines of a file, cached
proc file_lines {file} {
  global line_cache
  if {![info exists line_cache($file)]} {
    set handle [open $file]
    set line_cache($file) [split [read $handle] "\n"]
    close $handle
  }
  return $line_cache($file)
}

# Resolve every port delay first, since an exception can come before the delays it meets
set resolved {}
foreach call $calls {
  set words [lindex $call 0]
  if {[lindex $words 0] in {set_input_delay set_output_delay}} {
    lappend resolved [resolved_delays [lindex $words 0] [lrange $words 1 end]]
  } else {
    lappend resolved [list [lrange $words 1 end]]
  }
}

# Ports that an exception names in its -from or -to
set named_ports [dict create -from {} -to {}]
foreach call $calls {
  set words [lindex $call 0]
  if {[lindex $words 0] ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
    continue
  }
  foreach option {-from -to} {
    foreach item [option_value $words $option] {
      if {[string match *_p_Port $item]} {
        dict lappend named_ports $option $item
      }
    }
  }
}

# Write the constraints in the order they were set, each under the comments of its paragraph
set lines [list \
  "# $level, $mode mode, $corner corner" \
  "# Written by scripts/handoff_sdc.tcl from $sdc_dir/[file tail $mode_file] on $source_label; do not edit." \
  "# Port delays are resolved to numbers for this corner, so the file needs no helper."]
set shown [dict create]
set paragraph ""
set described [dict create]
foreach call $calls forms $resolved {
  lassign $call words file line
  set command [lindex $words 0]
  set file_text [file_lines $file]
  set start $line
  while {$start > 1 && [string trim [lindex $file_text $start-2]] ne ""} {
    incr start -1
  }
  if {"$file:$start" ne $paragraph} {
    lappend lines ""
    set paragraph "$file:$start"
  }
  for {set number $start} {$number < $line} {incr number} {
    set text [lindex $file_text $number-1]
    if {[string match "#*" [string trim $text]] && ![dict exists $shown "$file:$number"]} {
      dict set shown "$file:$number" 1
      lappend lines [string trim $text]
    }
  }
  if {$command eq "set_case_analysis"} {
    set held [held_beside_clock_gates [lindex $forms 0]]
    if {[dict size $held]} {
      set ports [lmap object [lindex $forms 0 1] {get_full_name $object}]
      lappend lines "# [join $ports] is held at its loads rather than at the port, and the clock gates' test enables" \
        "# follow it. OpenSTA passes no rising clock edge through a clock gate whose test enable is held" \
        "# at 1, so it would leave the registers behind the clock gates untimed."
      dict for {value pins} $held {
        lappend lines "$command $value \[get_pins \{"
        foreach pin [lsort -dictionary $pins] {
          if {[regexp {[\s{}\\"]} $pin]} {
            error "$pin cannot be written in a braced list"
          }
          lappend lines "  $pin"
        }
        lappend lines "\}\]"
      }
      continue
    }
  }
  foreach form $forms {
    set clock [option_value $form -clock]
    if {[dict exists $references $clock] && ![dict exists $described $clock]} {
      dict set described $clock 1
      lassign [dict get $references $clock] pin early late
      lappend lines [format "# %s reaches %s, the register nearest its mean arrival, at %.3f (early) to %.3f (late) here." \
        $clock $pin $early $late]
    }
    lappend lines [line_text $command $form]
  }
  set shifted [shifted_exceptions $command [lrange $words 1 end]]
  if {[llength $shifted]} {
    lappend lines "# The exception above ignores clock latency, which the resolved port delays now hold, so" \
      "# paths at those ports take it shifted by their clock's arrival at its reference register."
  }
  foreach item $shifted {
    lappend lines [line_text $command [lindex $item 1]]
  }
}
lappend lines "" "# Routed clock tree" "set_propagated_clock \[all_clocks\]"

set handle [open $target.partial w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $target.partial $target
puts "$level $mode $corner: wrote $target in [expr {[clock seconds] - $started}] s"
