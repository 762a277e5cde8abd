# a second read_spef must replace the nets that it names and keep the others, and the merged file
# must give the same parasitics. SPEF_CASE_NETS go into the second file, and SPEF_CASE_EXPECT are
# the nets that should then read the extraction's values.
set cases tests/cases/eco/spef
set out $::env(SPEF_CASE_DIR)
file mkdir $out
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
read_verilog $cases/tiny.v
link_design tiny

proc wire_caps {} {
  set caps {}
  foreach net {a b} {
    with_output_to_variable report { report_net -digits 3 $net }
    if {![regexp {Wire capacitance: ([0-9.]+)} $report -> cap]} {
      puts "spef_replace: FAIL, no wire capacitance for $net"
      exit 1
    }
    dict set caps $net $cap
  }
  return $caps
}

set channel [open $out/nets.txt w]
puts $channel [join $::env(SPEF_CASE_NETS) \n]
close $channel
exec $::env(PYTHON) eco/spef_nets.py subset $cases/extraction.spef --nets $out/nets.txt --out $out/rerouted.spef
exec $::env(PYTHON) eco/spef_nets.py merge $cases/signoff.spef $cases/extraction.spef --nets $out/nets.txt \
  --out $out/merged.spef

read_spef $cases/extraction.spef
set extracted [wire_caps]
read_spef $cases/signoff.spef
set signoff [wire_caps]
read_spef $out/rerouted.spef
set replaced [wire_caps]
read_spef $cases/extraction.spef
read_spef $out/merged.spef
set merged [wire_caps]

set faults 0
foreach net {a b} {
  set source [expr {$net in $::env(SPEF_CASE_EXPECT) ? $extracted : $signoff}]
  set expected [dict get $source $net]
  foreach {name caps} [list "second file" $replaced "merged file" $merged] {
    if {[dict get $caps $net] != $expected} {
      puts "spef_replace: FAIL, $net reads [dict get $caps $net] fF after the $name, not $expected fF"
      incr faults
    }
  }
}
if {$faults > 0} {
  exit 1
}
puts "spef_replace: PASS, sign-off's [dict get $signoff a] and [dict get $signoff b] fF, extraction's\
  [dict get $extracted a] and [dict get $extracted b] fF, after both: [dict get $replaced a] and [dict get $replaced b] fF"
