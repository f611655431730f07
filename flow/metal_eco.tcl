# Metal-only ECO: spare cells connected by a change list

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Find an instance under its plain name or with its brackets escaped, as
# the DEF writes them.
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "metal eco: no instance $name in the start"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu}]
}

# read the change list
set near {}
set gates {}
set moves {}
set file [open $::env(ECO_CHANGES)]
foreach line [split [read $file] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    near { lappend near {*}[lrange $words 1 end] }
    gate { lappend gates [list [lindex $words 1] [lindex $words 2] [lrange $words 3 end]] }
    flop { lappend gates [list [lindex $words 1] flop [lrange $words 2 end]] }
    move { lappend moves [lrange $words 1 end] }
    default { error "metal eco: line not understood: $line" }
  }
}
close $file
if {![llength $near] || ![llength $gates]} {
  error "metal eco: the change list names no near cells or no gates"
}

# anchor at the centre of the near cells
set sum_x 0.0
set sum_y 0.0
foreach name $near {
  lassign [centre [find_inst $name]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set anchor [list [expr {$sum_x / [llength $near]}] [expr {$sum_y / [llength $near]}]]
puts [format "metal eco: spares taken nearest to (%.2f, %.2f) um" \
  [expr {[lindex $anchor 0] / $dbu}] [expr {[lindex $anchor 1] / $dbu}]]

# Collect the spares by role. A flop for the change must be flop 1 of a
# north-centre island, the one on ungated cfg_clk.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9_]+)_([0-9]+)$} [$inst getName] -> island role index]} {
    continue
  }
  if {$role eq "flop" && !([string match n* $island] && $index == 1)} {
    continue
  }
  dict lappend free $role [list [distance [centre $inst] $anchor] [$inst getName] $island]
}
foreach role [dict keys $free] {
  dict set free $role [lsort -real -index 0 [dict get $free $role]]
}

# take the nearest free spare of each gate's role
set used {}
set taken {}
foreach gate $gates {
  lassign $gate name role pins
  if {![dict exists $free $role] || ![llength [dict get $free $role]]} {
    error "metal eco: no free spare of role $role for $name"
  }
  set choices [dict get $free $role]
  lassign [lindex $choices 0] far spare island
  dict set free $role [lrange $choices 1 end]
  dict set taken $name [list [find_inst $spare] $role $island $far]
  lappend used [list $spare $role $name $island $far]
}

# Give each gate its output net. A gate drives a new net of its name, the
# flop keeps its scan net on QN.
set touched {}
foreach name [dict keys $taken] {
  lassign [dict get $taken $name] inst role
  $inst setDoNotTouch 0
  if {$role eq "flop"} {
    dict set outputs $name [[$inst findITerm QN] getNet]
    continue
  }
  set output {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend output $term
    }
  }
  if {[llength $output] != 1 || [[lindex $output 0] getNet] ne "NULL"} {
    error "metal eco: [$inst getName] has no single open output"
  }
  if {[$block findNet $name] ne "NULL"} {
    error "metal eco: the start has a net $name already"
  }
  set net [odb::dbNet_create $block $name]
  [lindex $output 0] connect $net
  dict set outputs $name $net
  dict set touched $name 1
}

# Read a net of the change list. A tie is the island's own for a spare, and
# the nearest island's for a cell of the start.
proc resolve {token inst} {
  lassign [split $token :] kind name
  switch -- $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "metal eco: no net $name in the start"
      }
      return $net
    }
    out {
      if {![dict exists $::outputs $name]} {
        error "metal eco: no gate $name drives out:$name"
      }
      return [dict get $::outputs $name]
    }
    tie {
      set island ""
      if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> island]} {
        set net [$::block findNet spare_${island}_$name]
      } else {
        set best ""
        foreach tie [$::block getInsts] {
          if {[regexp "^spare_(\[a-z0-9\]+)_tie_${name}_0\$" [$tie getName] -> candidate]} {
            set far [distance [centre $tie] [centre $inst]]
            if {$best eq "" || $far < $best} {
              set best $far
              set island $candidate
            }
          }
        }
        set net [$::block findNet spare_${island}_$name]
        lappend ::used [list spare_${island}_tie_${name}_0 tie_$name "[$inst getName] retied" $island $best]
      }
      if {$net eq "NULL"} {
        error "metal eco: no tie-$name net for [$inst getName]"
      }
      return $net
    }
  }
  error "metal eco: net '$token' is neither net:, out: nor tie:"
}

proc reconnect {inst pin token} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "metal eco: [$inst getName] has no pin $pin"
  }
  set net [resolve $token $inst]
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $term disconnect
  }
  $term connect $net
  dict set ::touched [$net getName] 1
  puts [format "metal eco: %s/%s  %s -> %s" [$inst getName] $pin \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

# connect the spares' inputs, every one of a gate
foreach gate $gates {
  lassign $gate name role pins
  set inst [lindex [dict get $taken $name] 0]
  set given {}
  foreach pin $pins {
    lassign [split $pin =] pin token
    reconnect $inst $pin $token
    lappend given $pin
  }
  if {$role ne "flop"} {
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni $given} {
        error "metal eco: input [$mterm getName] of $name ([$inst getName]) is not in the change list"
      }
    }
  }
}

# move the old pins
foreach move $moves {
  lassign $move target token
  set split [string last / $target]
  reconnect [find_inst [string range $target 0 [expr {$split - 1}]]] [string range $target [expr {$split + 1}] end] $token
}

# take the wires off every touched net
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# write the connected layout and the lists
write_def $build/eco_connected.def
set file [open $build/eco_touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set file [open $build/eco_used_spares.txt w]
puts $file "# spare role gate island distance_um"
foreach entry $used {
  lassign $entry spare role name island far
  puts $file [format "%s %s %s %s %.2f" $spare $role [string map {" " _} $name] $island $far]
}
close $file
puts "metal eco: [llength $used] spares used, [dict size $touched] nets touched"
