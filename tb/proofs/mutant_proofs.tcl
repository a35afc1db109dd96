# usage: tclsh tb/proofs/mutant_proofs.tcl ?build_folder? ?case | proof ...?
#
# Proofs for the surviving mutants, under the functional mode and the clock relation of the
# specification, from a start of zeros and for every input sequence. The regs and cq_monitor proofs
# pair a module with a copy that carries the mutant and find no sequence that tells them apart at
# the compared outputs. The read_responder proof runs both responders in lockstep on one tracker and
# finds no cycle in which their outputs differ, by k-induction with the register agreement that its
# wrapper states and the builder's registers rebuilt from its next-state outputs. The tracker proof
# asks whether the completion output register can take a buffer slot in a cycle that ends with a
# landing in that slot, which is the only way in which a slot written half a cycle early could be
# seen. It is proved by k-induction with the invariants that its wrapper states, and it assumes that
# no read chunk ends in a lower beat slot than it starts, which the chunk_slots proof shows on the
# decoder for every input sequence.
# With "case", a mutant that changes register read data replaces the regs mutant, the completion
# start rule lets a chunk leave one edge early, and the decoder drops the clamp of a chunk's last
# slot at the block boundary. The run passes only when each of these three proofs fails.

set root [file normalize [file join [file dirname [info script]] .. ..]]
set proofs [file join $root tb proofs]
set out [file normalize [expr {[llength $argv] > 0 ? [lindex $argv 0] : [file join $root build proofs]}]]
set case [expr {[lindex $argv 1] eq "case"}]
set chosen [lrange $argv 1 end]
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

# copy of a file with every module renamed *_mutant (or with the suffix given) and each change
# applied exactly once
proc mutate {source target changes {suffix _mutant}} {
  set text [read_text $source]
  foreach {old new} $changes {
    set parts [llength [split [string map [list $old \x01] $text] \x01]]
    if {$parts != 2} {
      error "$source: '$old' found [expr {$parts - 1}] times, expected once"
    }
    set text [string map [list $old $new] $text]
  }
  regsub -all -line {^module (\w+)} $text "module \\1$suffix" text
  write_text $target $text
}

# name, RTL modules, mutated module or -, its changes, proof wrapper, instance that the paired
# copy renames (- where the wrapper holds the assertions), engine
set regs_change [list "response_rdata <= request_write ? 32'd0 : read_value;" \
                      "response_rdata <= request_write ? 32'd1 : read_value;"]
if {$case} {
  set regs_change [list "response_rdata <= request_write ? 32'd0 : read_value;" \
                        "response_rdata <= request_write ? 32'd0 : read_value ^ 32'd1;"]
}
set jobs [list \
  read_responder {nqe_tracker nqe_read_responder} nqe_read_responder \
    [list "(!entry_prp\[e\] && refused_bank\[b\])" "(!(entry_prp\[e\] | (e == 11 && b == 0)) && refused_bank\[b\])"] \
    responder_lockstep - "smtbmc yices" \
  regs {nqe_regs_axil nqe_regs} nqe_regs $regs_change regs_proof {nqe_regs u_regs} "abc scorr; pdr" \
  tracker {nqe_tracker nqe_read_responder nqe_cpl_gen} - {} slot_read_proof - "smtbmc yices" \
  cq_monitor {nqe_cq_monitor} nqe_cq_monitor [list "(out_load | reset)" "(out_load)"] \
    cq_monitor_proof {nqe_cq_monitor u_monitor} "abc scorr; pdr" \
  chunk_slots {nqe_inbound} - {} chunk_slot_proof - "abc scorr; pdr" \
]

# defects that the case run builds into a module in place of its own file
set visible {}
if {$case} {
  set chosen {regs tracker chunk_slots}
  set visible [dict create \
    tracker [list nqe_cpl_gen [list "need = 2'd3 - 2'(b)" "need = 2'd2 - 2'(b)"]] \
    chunk_slots [list nqe_inbound [list "alloc_last_slot = end_offset\[4:3\];" "alloc_last_slot = last_offset\[4:3\];"]]]
}

set failed 0
foreach {name modules mutated changes wrapper instance engine} $jobs {
  if {[llength $chosen] > 0 && $name ni $chosen} {
    continue
  }
  set folder [file join $out $name]
  file mkdir $folder

  set files [list [file join $proofs icg_model.v] [file join $root rtl nqe_clock_gate.sv]]
  foreach module $modules {
    set source [file join $root rtl $module.sv]
    if {[dict exists $visible $name] && [lindex [dict get $visible $name] 0] eq $module} {
      mutate $source [file join $folder $module.sv] [lindex [dict get $visible $name] 1] ""
      set source [file join $folder $module.sv]
    }
    lappend files $source
  }
  if {$mutated ne "-"} {
    mutate [file join $root rtl $mutated.sv] [file join $folder ${mutated}_mutant.sv] $changes
    lappend files [file join $folder ${mutated}_mutant.sv]
  }
  lappend files [file join $proofs $wrapper.sv]
  if {$instance ne "-"} {
    mutate [file join $proofs $wrapper.sv] [file join $folder ${wrapper}_mutant.sv] \
      [list $instance [string map [list $mutated ${mutated}_mutant] $instance]]
    lappend files [file join $folder ${wrapper}_mutant.sv]
    set script [list \
      "read_slang NAMES --top $wrapper --top ${wrapper}_mutant" \
      "chformal -remove" \
      "miter -equiv -flatten -make_assert $wrapper ${wrapper}_mutant miter" \
      "hierarchy -top miter" \
      "setundef -zero -init" \
      "prep -top miter"]
  } else {
    set script [list \
      "read_slang NAMES --top $wrapper" \
      "chformal -remove t:\$check a:src=nqe_* %i" \
      "setundef -zero -init" \
      "prep -top $wrapper"]
  }

  # the SMT solver is far faster on the tracker's small arrays as flops
  if {[string match smtbmc* $engine]} {
    lappend script "memory_map"
  }
  set names {}
  foreach file $files {
    lappend names [file tail $file]
  }

  # k-induction over eight steps (two core_clk cycles), and in the case run a search over 32 steps,
  # long enough for a chunk that starts one edge early to be caught
  set options [list "mode prove" "multiclock on"]
  if {[string match smtbmc* $engine] && $case} {
    set options [list "mode bmc" "multiclock on" "depth 32"]
  } elseif {[string match smtbmc* $engine]} {
    lappend options "depth 8"
  }

  write_text [file join $folder proof.sby] [join [list \
    {[options]} {*}$options "" \
    {[engines]} $engine "" \
    {[script]} {*}[string map [list NAMES $names] $script] "" \
    {[files]} {*}$files ""] \n]

  set status ERROR
  catch {exec sby -f -d [file join $folder run] [file join $folder proof.sby] > [file join $folder proof.log] 2>@1}
  regexp {DONE \((\w+), rc=} [read_text [file join $folder proof.log]] - status
  puts [format "%-16s %s" $name $status]
  if {$status ne ($case ? "FAIL" : "PASS")} {
    set failed 1
  }
}
exit $failed
