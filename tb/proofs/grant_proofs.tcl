# usage: tclsh tb/proofs/grant_proofs.tcl ?build_folder? ?tracker_depth? ?bmc_depth? ?case | proof ...?
#
# Sequential equivalence of the tracker, read responder and builder against the RTL of the
# freeze commit, in functional mode, from a start of zeros and for every input sequence. Each
# proof runs the frozen module beside the changed one on the same inputs and compares every
# output of the frozen module. The tracker proof grants one beat at most per cycle, as the
# responder's grant is one-hot. The responder proof rebuilds the headers from the allocations
# and the builder's registers from the next state that the builder publishes, and compares the
# beat grant with the frozen grant and slot. The builder proof also shows that the published
# next state is the state after the edge, which the responder proof rests on. The tracker and
# builder proofs are an unbounded check (abc pdr) and a bounded one (abc bmc3), and the
# responder proof is a k-induction (smtbmc). With "case", each module carries a defect that
# its proof must find, and the run passes only when every check fails.

set root [file normalize [file join [file dirname [info script]] .. ..]]
set proofs [file join $root tb proofs]
set out [file normalize [expr {[llength $argv] > 0 ? [lindex $argv 0] : [file join $root build grant-proofs]}]]
set tracker_depth [expr {[llength $argv] > 1 ? [lindex $argv 1] : 4}]
set bmc_depth [expr {[llength $argv] > 2 ? [lindex $argv 2] : 12}]
set induction_depth 4
set case [expr {[lindex $argv 3] eq "case"}]
set chosen [expr {$case ? {} : [lrange $argv 3 end]}]
set frozen_commit 739a216
file mkdir $out

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# the frozen module, renamed *_frozen
proc frozen {module folder} {
  set text [exec git -C $::root show $::frozen_commit:rtl/$module.sv]
  regsub -line "^module $module\\y" $text "module ${module}_frozen" text
  set path [file join $folder ${module}_frozen.sv]
  write_text $path $text\n
  return $path
}

# name, changed module, wrapper, its parameters, start state beyond zeros, checks
# The clock gates' latches start open, because the wrappers' own registers take the first
# clock edge too. The changed tracker keeps a chunk's beat slots as a mask, which a header of
# zeros gives as slot 0 alone, so every mask starts there. The responder proof is a k-induction
# over the registers that both responders keep, which its wrapper states, and the others are
# found by signal correspondence before PDR.
set pdr "abc &get -n; &scl; &lcorr; &scorr; &put; pdr"
set jobs [list \
  tracker_change nqe_tracker tracker_change_proof [list -G TRACKER_DEPTH=$tracker_depth] \
    [list "setattr -set init 4'b0001 w:u_tracker.g_header*.beats"] \
    [list prove $pdr {} bmc "abc bmc3" $bmc_depth] \
  responder_change nqe_read_responder responder_change_proof [list -G TRACKER_DEPTH=$tracker_depth] {} \
    [list prove "smtbmc yices" $induction_depth] \
  builder_next nqe_builder builder_next_proof {} {} \
    [list prove $pdr {} bmc "abc bmc3" $bmc_depth] \
]

# defects that the case run builds into each module, each of which its proof must find
set defects [dict create \
  nqe_read_responder [list "write_match_next\[e\] = alloc_entry\[e\] ? stay_alloc_match : write_match\[e\];" \
                           "write_match_next\[e\] = write_match\[e\];"] \
  nqe_tracker [list "(2'(b) <= alloc_last);" "(2'(b) <= alloc_last_slot);"] \
  nqe_builder [list "assign busy_load = {{2{cmd_start\[1\]}}, {2{cmd_start\[0\]}}};" \
                    "assign busy_load = {{2{cmd_start\[0\]}}, {2{cmd_start\[1\]}}};"]]

set failed 0
foreach {name module wrapper parameters start checks} $jobs {
  if {[llength $chosen] > 0 && $name ni $chosen} {
    continue
  }
  set folder [file join $out $name]
  file mkdir $folder

  set files [list [file join $proofs icg_model.v] [file join $root rtl nqe_clock_gate.sv]]
  set source [file join $root rtl $module.sv]
  if {$case} {
    lassign [dict get $defects $module] old new
    set text [read_text $source]
    if {[llength [split [string map [list $old \x01] $text] \x01]] != 2} {
      error "$source: '$old' not found exactly once"
    }
    write_text [file join $folder $module.sv] [string map [list $old $new] $text]
    set source [file join $folder $module.sv]
  }
  lappend files $source [frozen $module $folder] [file join $proofs $wrapper.sv]
  set names {}
  foreach file $files {
    lappend names [file tail $file]
  }

  set script [list \
    "read_slang [join $names] --top $wrapper $parameters" \
    "chformal -remove t:\$check a:src=nqe_* %i" \
    "prep -flatten -top $wrapper" \
    "memory_map" \
    "opt_clean" \
    {*}$start \
    "setattr -set init 1'b1 w:*.u_icg.enabled" \
    "setundef -zero -init" \
    "clk2fflogic" \
    "setundef -zero -init"]

  foreach {mode engine depth} $checks {
    set options [list "mode $mode" "multiclock on"]
    if {$depth ne ""} {
      lappend options "depth $depth"
    }
    set sby [file join $folder $mode.sby]
    write_text $sby [join [list \
      {[options]} {*}$options "" \
      {[engines]} $engine "" \
      {[script]} {*}$script "" \
      {[files]} {*}$files ""] \n]
    set log [file join $folder $mode.log]
    set status ERROR
    set began [clock seconds]
    catch {exec timeout 3000 sby -f -d [file join $folder $mode] $sby > $log 2>@1}
    set text [read_text $log]
    regexp {DONE \((\w+), rc=} $text - status
    set reached ""
    if {$depth ne ""} {
      set reached ", depth $depth"
    }
    if {[regexp {successful proof by k-induction} $text]} {
      append reached ", k-induction closed"
    }
    puts [format "%-16s %-6s %-8s %4d s%s" $name $mode $status [expr {[clock seconds] - $began}] $reached]
    if {($case && $status eq "PASS") || (!$case && $status ne "PASS")} {
      set failed 1
    }
  }
}
exit $failed
