add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# Each rail has 16 um bumps on a 50 um pitch, and the VSS array sits 25 um
# off the VDD array in both directions. The columns are centred on the die.
set die [[ord::get_db_block] getDieArea]
set bump_pitch 25.0
set bump_size 16.0
foreach axis {x y} low [list [micron [$die xMin]] [micron [$die yMin]]] \
    size [list [micron [$die dx]] [micron [$die dy]]] {
  set count($axis) [expr {int(($size - $bump_size) / $bump_pitch) + 1}]
  set origin($axis) [expr {$low + ($size - $bump_pitch * ($count($axis) - 1)) / 2.0}]
}
set bumps {}
for {set i 0} {$i < $count(x)} {incr i} {
  for {set j 0} {$j < $count(y)} {incr j} {
    if {$i % 2 == $j % 2} {
      set net [expr {$i % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net [expr {$origin(x) + $i * $bump_pitch}] [expr {$origin(y) + $j * $bump_pitch}]]
    }
  }
}

# core grid
# M7 straps alternate every 5 um, so that a VDD strap runs under the centre of
# every VDD bump column and a VSS strap under every VSS column.
set core [[ord::get_db_block] getCoreArea]
set m7_width 0.544
set m7_pitch 10.0
set m7_offset [expr {fmod($origin(x) - $m7_width / 2.0 - [micron [$core xMin]], $m7_pitch)}]
if {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $m7_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, under the deck's 45 nm spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macro grid: the core M5 straps cross each macro and drop onto its M4 rails
set macro_masters [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# feed points: every M7 strap of the bump's net under the pad, every 4 um
proc straps_on {net_name layer} {
  set straps {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend straps [list [micron [$box xMin]] [micron [$box xMax]] \
                             [micron [$box yMin]] [micron [$box yMax]]]
      }
    }
  }
  return $straps
}

set sources(VDD) {}
set sources(VSS) {}
foreach net {VDD VSS} {
  set straps($net) [straps_on $net M7]
}
foreach bump $bumps {
  lassign $bump net x y
  set fed 0
  foreach strap $straps($net) {
    lassign $strap left right bottom top
    if {$right < $x - $bump_size / 2 || $left > $x + $bump_size / 2} {
      continue
    }
    for {set dy [expr {-$bump_size / 2}]} {$dy <= $bump_size / 2} {set dy [expr {$dy + 4.0}]} {
      if {$y + $dy >= $bottom && $y + $dy <= $top} {
        lappend sources($net) [format {["M7", %.3f, %.3f]} [expr {($left + $right) / 2.0}] [expr {$y + $dy}]]
        incr fed
      }
    }
  }
  if {$fed == 0} {
    error "$net bump at $x $y has no M7 strap under it"
  }
}

set file [open [file join $build_dir bumps.toml] w]
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join $sources($net) ",\n  "]\n\]"
}
close $file
puts "bumps: [llength $bumps] ([expr {[llength $bumps] - [llength [lsearch -all -index 0 $bumps VSS]]}] VDD), feed points VDD [llength $sources(VDD)], VSS [llength $sources(VSS)]"
