#!/usr/bin/env tclsh
# usage: tclsh scripts/derive_stack.tcl KIT OUT
# KIT is the installed ASAP7 platform ($FLOW_HOME/platforms/asap7), OUT the folder to write (build/stack).

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/derive_stack.tcl KIT OUT"
    exit 2
}
lassign $argv kit out

# V9 and Pad are reached only through M9, so they are removed with it.
set removed {V7 M8 V8 M9 V9 Pad}
set kept_metals {M1 M2 M3 M4 M5 M6 M7}
set top_metal M7
set top_level 7

set tech_lef asap7_tech_1x_201209.lef
set cell_lefs {
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram7_256x256.lef fakeram_256x128.lef
}
set cell_gds {asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds}
set seq_libs {}
foreach flavour {LVT SLVT RVT} {
    foreach corner {SS TT FF} {
        lappend seq_libs asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
}

proc read_text {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path.tmp w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

proc fail {message} {
    puts stderr "derive_stack: $message"
    exit 1
}

proc removed_word {line} {
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
        if {$word in $::removed} { return $word }
    }
    return ""
}

foreach folder {lef gds lib openroad klayout} {
    file mkdir [file join $out $folder]
}

# technology LEF
proc strip_lef {text} {
    set kept {}
    set block {}
    set name ""
    foreach line [split $text \n] {
        if {$name eq ""} {
            if {[regexp {^\s*(LAYER|VIA|VIARULE|PROPERTYDEFINITIONS|UNITS|SITE|NONDEFAULTRULE)\M\s*(\S*)} $line -> kind label]} {
                set name [expr {$kind in {PROPERTYDEFINITIONS UNITS} ? $kind : $label}]
                set block [list $line]
                continue
            }
            lappend kept $line
            continue
        }
        lappend block $line
        if {![regexp {^\s*END\s+(\S+)\s*$} $line -> ending] || $ending ne $name} continue
        set drop [expr {$kind eq "LAYER" && $name in $::removed}]
        if {$kind in {VIA VIARULE}} {
            foreach inner $block {
                if {[regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $::removed} { set drop 1 }
            }
        }
        if {!$drop} { lappend kept {*}$block }
        set name ""
    }
    if {$name ne ""} { fail "$::tech_lef: $name has no END" }
    return [join $kept \n]
}

set text [strip_lef [read_text [file join $kit lef $tech_lef]]]
set routing {}
set layer ""
foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;?\s*$} $line -> named] && $named in $removed} {
        fail "$tech_lef: $named is still named"
    }
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} continue
    if {[regexp {^END\s+(\S+)\s*$} $line -> ending] && $ending eq $layer} {
        set layer ""
        continue
    }
    if {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line] && $layer ni $routing} {
        lappend routing $layer
    }
}
if {$routing ne $kept_metals} { fail "$tech_lef: routing layers are $routing, not $kept_metals" }
write_text [file join $out lef asap7_tech_7m.lef] $text

# cell and macro views
foreach name $cell_lefs {
    set text [read_text [file join $kit lef $name]]
    foreach line [split $text \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} {
            fail "$name has shapes on $layer"
        }
    }
    write_text [file join $out lef $name] $text
}
foreach name $cell_gds {
    file copy -force [file join $kit gds $name] [file join $out gds $name]
}

# Each ICG's falling GCLK arc carries a condition that disables its default arc in
# OpenSTA, so a gate held open would pass no rising edge and leave its registers
# untimed. The copies drop that condition, as sign-off does.
foreach name $seq_libs {
    set text [read_text [file join $kit lib NLDM $name]]
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} { fail "$name has no conditional ICG arc to mend" }
    write_text [file join $out lib $name] $text
}

# tracks
set lines {}
foreach line [split [read_text [file join $kit openRoad make_tracks.tcl]] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} continue
    lappend lines $line
}
write_text [file join $out openroad make_tracks.tcl] [join $lines \n]

# wire and via resistance for estimates
set lines {}
foreach line [split [read_text [file join $kit setRC.tcl]] \n] {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $removed} continue
    lappend lines $line
}
write_text [file join $out openroad setRC.tcl] [join $lines \n]

# router layer ranges, with the kit's lower limits and the derived top
set settings {}
foreach line [split [read_text [file join $kit config.mk]] \n] {
    if {[regexp {^\s*export\s+(M\w+_ROUTING_LAYER)\s*\??=\s*(\S+)} $line -> key value]} {
        dict set settings $key $value
    }
}
foreach key {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    if {![dict exists $settings $key]} { fail "config.mk sets no $key" }
}
dict set settings MAX_ROUTING_LAYER $top_metal
set text [read_text [file join $kit fastroute.tcl]]
dict for {key value} $settings {
    set text [string map [list "\$::env($key)" $value] $text]
}
if {[string match {*$::env(*} $text]} { fail "fastroute.tcl keeps a variable that is not derived" }
write_text [file join $out openroad fastroute.tcl] $text

# extraction rules
proc rule_chunks {lines} {
    set chunks {}
    set chunk {}
    foreach line $lines {
        if {[string match "Metal *" $line] || [string match "END DensityModel*" $line] || [string match "DensityModel*" $line]} {
            if {[llength $chunk]} { lappend chunks $chunk }
            set chunk {}
        }
        lappend chunk $line
    }
    if {[llength $chunk]} { lappend chunks $chunk }
    return $chunks
}

set rules {}
set group_levels {}
foreach chunk [rule_chunks [split [read_text [file join $kit rcx_patterns.rules]] \n]] {
    set head [lindex $chunk 0]
    if {![regexp {^Metal\s+(\d+)\s+(.*?)\s*$} $head -> level rest]} {
        foreach line $chunk {
            if {[regexp {^LayerCount\s+\d+} $line]} { set line "LayerCount $top_level" }
            lappend rules $line
        }
        continue
    }
    if {$level > $top_level} continue
    set levels [regexp -all -inline {\d+} $rest]
    if {[llength $levels] && [tcl::mathfunc::max {*}$levels] > $top_level} continue
    if {[regexp {^WIDTH Table} [lindex $chunk 1]] && $level == $top_level} {
        # the top metal has nothing above it: no OVERUNDER group, and empty UNDER tables as the kit writes them
        if {$rest eq "OVERUNDER"} continue
        if {$rest in {UNDER DIAGUNDER}} {
            set chunk [list $head "WIDTH Table 0 entries: " ""]
        }
    }
    lappend rules {*}$chunk
}
foreach line $rules {
    if {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> level rest]} {
        foreach number [concat $level [regexp -all -inline {\d+} $rest]] {
            if {$number > $top_level} { fail "rcx_patterns.rules: $line" }
        }
    }
}
write_text [file join $out rcx_patterns.rules] [join $rules \n]

# KLayout technology and layer properties
set text [read_text [file join $kit KLayout asap7.lyt]]
set numbers {}
foreach {all name number} [regexp -all -inline {'([A-Za-z0-9]+)(?:\.[A-Z]+)? : (\d+)/\d+'} $text] {
    if {$name in $removed} { lappend numbers $number }
}
foreach {all name number} [regexp -all -inline {<symbols>([A-Za-z0-9]+)='(\d+)/\d+'</symbols>} $text] {
    if {$name in $removed} { lappend numbers $number }
}
set numbers [lsort -unique -integer $numbers]

set lines {}
set lef_paths [list [file normalize [file join $out lef asap7_tech_7m.lef]]]
foreach name $cell_lefs {
    lappend lef_paths [file normalize [file join $out lef $name]]
}
foreach line [split $text \n] {
    if {[regexp {^(\s*)<lef-files>} $line -> indent]} {
        foreach path $lef_paths { lappend lines "$indent<lef-files>$path</lef-files>" }
        continue
    }
    if {[regexp {^(\s*)<base-path>} $line -> indent]} {
        set line "$indent<base-path>[file normalize [file join $out klayout]]</base-path>"
    }
    if {[regexp {^\s*<(connection|symbols)>(.*)</\1>} $line -> tag body]} {
        if {[removed_word [lindex [split $body =] 0]] ne ""} continue
        if {$tag eq "connection" && [removed_word $body] ne ""} continue
    }
    if {[regexp {^(.*<layer-map>layer_map\()(.*)(\)</layer-map>.*)$} $line -> before entries after] && $entries ne ""} {
        set kept {}
        foreach entry [regexp -all -inline {'[^']*'} $entries] {
            regexp {'([A-Za-z0-9]+)} $entry -> name
            if {$name ni $removed} { lappend kept $entry }
        }
        set line "$before[join $kept ";"]$after"
    }
    lappend lines $line
}
set text [join $lines \n]
foreach number $numbers {
    if {[regexp "'\[A-Za-z0-9.\]+ : $number/" $text] || [regexp "='$number/" $text]} {
        fail "asap7.lyt still maps GDS layer $number"
    }
}
write_text [file join $out klayout asap7.lyt] $text

set text [read_text [file join $kit KLayout asap7.lyp]]
set lines {}
set block {}
set inside 0
foreach line [split $text \n] {
    if {[regexp {^ <properties>\s*$} $line]} {
        set inside 1
        set block [list $line]
        continue
    }
    if {!$inside} {
        lappend lines $line
        continue
    }
    lappend block $line
    if {![regexp {^ </properties>\s*$} $line]} continue
    set inside 0
    if {[regexp {<source>(\d+)/} [join $block \n] -> number] && $number in $numbers} continue
    lappend lines {*}$block
}
write_text [file join $out klayout asap7.lyp] [join $lines \n]

puts "derive_stack: $out holds M1 to $top_metal, without $removed (GDS layers $numbers)"
