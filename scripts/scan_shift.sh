#!/bin/bash
# usage: scripts/scan_shift.sh LEVEL ODB [PARTITION_ODB]
# tbl_top needs the partition's database too, since its chains run through the partitions
set -u -o pipefail

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/scan_shift.sh LEVEL ODB [PARTITION_ODB]"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
WORK=$(realpath -m "${WORK:-build/checks/scan_$1}")
level=$1
odb=$(realpath -m "$2")
part_odb=${3:+$(realpath -m "$3")}

rm -rf "$WORK"
mkdir -p "$WORK"
export WORK PLATFORM_DIR

# netlist and chains
# each chain is traced from its scan_in port through buffers, inverters and partitions to its scan_out
# port; its length and inversion are what the simulation expects
cat > "$WORK/chains.tcl" <<'EOF'
read_db $::env(ODB)
set block [ord::get_db_block]
if {[info exists ::env(APPLY)] && $::env(APPLY) ne ""} {
  source $::env(APPLY)
}
set faults 0
proc fault {text} {
  puts "chain fault: $text"
  incr ::faults
}

set partition_chains {}
if {[info exists ::env(PART_CHAINS)]} {
  set file [open $::env(PART_CHAINS)]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line chain length inverted
    dict set partition_chains $chain [list $length $inverted]
  }
  close $file
}

# sinks of a net seen through buffers and inverters, each with its inversion
proc sinks {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend found [list partition [list $inst $chain] $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend found [list port $chain $inverted]
    }
  }
  return $found
}

set table [open $::env(WORK)/chains.txt w]
set chained 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set ended 0
  set seen {}
  while {$net ne "NULL" && !$ended} {
    set next [sinks $net $inverted]
    if {[llength $next] != 1} {
      fault "chain $chain branches or stops after $length flops at net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object inverted
    switch $kind {
      port {
        if {$object != $chain} {
          fault "chain $chain ends at scan_out\[$object\]"
        }
        set ended 1
      }
      flop {
        if {[dict exists $seen [$object getName]]} {
          fault "chain $chain loops at [$object getName]"
          break
        }
        dict set seen [$object getName] 1
        if {[string match SDFL* [[$object getMaster] getName]]} {
          fault "chain $chain holds the falling-edge flop [$object getName]"
        }
        incr length
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
      }
      partition {
        lassign $object inst inner
        if {![dict exists $partition_chains $inner]} {
          fault "no traced partition chain $inner for [$inst getName]"
          break
        }
        lassign [dict get $partition_chains $inner] inner_length inner_inverted
        incr length $inner_length
        set inverted [expr {$inverted ^ $inner_inverted}]
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
    }
  }
  if {!$ended} {
    fault "chain $chain does not reach scan_out\[$chain\]"
  }
  incr chained [dict size $seen]
  puts $table "$chain $length $inverted"
}
close $table

set flops 0
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
if {$chained != $flops} {
  fault "[expr {$flops - $chained}] of $flops scan flops of [$block getName] are on no chain"
}
write_verilog -remove_cells [dict keys $physical] $::env(WORK)/[$block getName].v
exit [expr {$faults > 0}]
EOF

if [ "$level" = tbl_top ]; then
  [ -n "$part_odb" ] || fail "scan shift of tbl_top needs the partition's database"
  mkdir -p "$WORK/part"
  (ODB=$part_odb WORK="$WORK/part" APPLY="" \
    openroad -exit -no_splash "$WORK/chains.tcl" > "$WORK/part/chains.log" 2>&1)
  status=$?
  grep '^chain fault' "$WORK/part/chains.log"
  [ $status -eq 0 ] || fail "partition chain trace failed, see $WORK/part/chains.log"
  cp "$WORK/part/tbl_part.v" "$WORK/"
  export PART_CHAINS=$WORK/part/chains.txt
fi
(ODB=$odb openroad -exit -no_splash "$WORK/chains.tcl" > "$WORK/chains.log" 2>&1)
status=$?
grep '^chain fault' "$WORK/chains.log"
[ $status -eq 0 ] || fail "chain trace failed, see $WORK/chains.log"
[ -s "$WORK/$level.v" ] || fail "no netlist written for $level"

# cell models
# functional models from the Liberty of every threshold flavor; the clock gate has none there, so it
# gets the behavioural model under tests/cases, renamed for every gate cell in the netlists
libs=$PLATFORM_DIR/lib/NLDM
models=""
for vt in RVT LVT SLVT; do
  models="$models $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  models="$models $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  models="$models $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
yosys -q -p "$(for lib in $models; do echo "read_liberty -ignore_miss_func $lib;"; done) delete ICG*; write_verilog -noattr $WORK/cells.v" \
  > "$WORK/cells.log" 2>&1 || fail "cell models failed, see $WORK/cells.log"
for gate in $(grep -ohE '\bICG\w+_ASAP7_75t_\w+' "$WORK"/tbl_*.v | sort -u); do
  sed "s/\bICG_MODEL\b/$gate/" tests/cases/scan_icg.sv
done > "$WORK/gates.sv"

# shift simulation
# 100 MHz shift with both clocks on the test clock
chains=$(wc -l < "$WORK/chains.txt")
defines="+define+DESIGN=$level +define+CHAINS=$chains"
[ "$level" = tbl_top ] && defines="$defines +define+APB_CLOCK"
timeout 1800 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING --top-module scan_tb \
  $defines -Mdir "$WORK/obj" -o scan_sim tests/cases/scan_tb.sv "$WORK"/tbl_*.v "$WORK/cells.v" "$WORK/gates.sv" \
  rtl/sim/fakeregfile_64x64.sv > "$WORK/build.log" 2>&1 || fail "scan simulation build failed, see $WORK/build.log"
timeout 1800 "$WORK/obj/scan_sim" +chains="$WORK/chains.txt" > "$WORK/run.log" 2>&1
status=$?

# figures
awk '{ printf "scan_chain_%d_length %d\nscan_chain_%d_inverted %d\n", $1, $2, $1, $3 }' "$WORK/chains.txt"
grep -E '^(mismatch |scan_)' "$WORK/run.log"
[ $status -eq 0 ] || fail "scan simulation exited with $status"
for figure in scan_chains scan_bits_compared scan_mismatches; do
  grep -q "^$figure [0-9]" "$WORK/run.log" || fail "$figure missing from $WORK/run.log"
done
grep -q '^SCAN PASS$' "$WORK/run.log" || fail "scan shift mismatches"
echo PASS
