#!/bin/bash
# ==============================================================================
# scan_shift.sh : scan shift simulation of a stage's netlist
# ==============================================================================
#
# Run as: bash scripts/scan_shift.sh DB.odb CHAINS.txt
# The chain list is the scan_chains.txt of the stage that last stitched the
# chains: placement for 5_place and 6_repair, the clock tree for the rest.

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/scan_shift.sh DB.odb CHAINS.txt"
odb=$1
chain_list=$2
chains=8
[ -f "$odb" ] || fail "no database $odb"
[ -f "$chain_list" ] || fail "no chain list $chain_list"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not installed"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
work=$(dirname "$odb")/scan_shift
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The chain list must trace in the database flop by flop before the netlist
# is written
cat > "$work/netlist.tcl" << END
read_db $odb
source flow/scan_order.tcl
scan_check_list $chain_list
write_verilog $work/netlist.v
END
if ! openroad -no_init -no_splash -exit -threads 1 "$work/netlist.tcl" > "$work/netlist.log" 2>&1; then
  grep -m 1 'ERROR' "$work/netlist.log"
  fail "chain check or write_verilog failed, see $work/netlist.log"
fi
grep -m 1 '^chain trace:' "$work/netlist.log" || fail "no chain trace in $work/netlist.log"
flops=$(grep -cE '^ *SDFH' "$work/netlist.v")
echo "netlist: $flops scan flops"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit has RVT models only, so the L and SL cells are renamed copies. The
# project's ICGx1 model replaces the kit's. Flop outputs get 10 ps, because
# with none a flop behind a clock gate samples its neighbour's new value.
models=()
for flavour in R L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    source_file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
    [ -n "$source_file" ] || fail "no $group model in $kit"
    copy=$work/cells_${group}_$flavour.v
    awk -v flavour="$flavour" '
      /^module ICGx1_ASAP7_75t_R / && flavour == "R" { skip = 1 }
      !skip { print }
      skip && /^endmodule/ { skip = 0 }
    ' "$source_file" \
      | sed -E -e "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$flavour/" \
               -e 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' > "$copy"
    models+=("$copy")
  done
  sed -E "s/_ASAP7_75t_R;/_ASAP7_75t_$flavour;/" "$kit/empty.v" > "$work/cells_empty_$flavour.v"
  models+=("$work/cells_empty_$flavour.v")
done
grep -q 'buf #(0.01) (QN, ' "$work/cells_SEQ_L.v" || fail "no flop output delay in the model copies"

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

lengths=$(awk -v chains=$chains '
  /^#/ || NF == 0 { next }
  NF != 4 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ { print "unparsed line " NR > "/dev/stderr"; bad = 1; exit }
  { count[$1]++ }
  END {
    if (bad) exit 1
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in count)) { print "no chain " chain > "/dev/stderr"; exit 1 }
      printf "+length%d=%d ", chain, count[chain]
    }
  }' "$chain_list") || fail "chain list $chain_list is not readable"
echo "chain list: $lengths"
listed=$(echo "$lengths" | tr ' ' '\n' | awk -F= 'NF == 2 { total += $2 } END { print total + 0 }')
[ "$listed" -eq "$flops" ] || fail "the chain list holds $listed flops, the netlist $flops"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

iverilog -g2012 -s scan_shift_tb -o "$work/sim.vvp" "${models[@]}" sim/ICGx1_ASAP7_75t_R.v sim/fake*.v \
  tb/scan_shift_tb.sv "$work/netlist.v" > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"

# shellcheck disable=SC2086
vvp -n "$work/sim.vvp" $lengths > "$work/run.log" 2>&1
status=$?
grep -E '^(chain|SCAN) ' "$work/run.log"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/run.log" | tail -n 1)
[ $status -eq 0 ] || fail "simulator exit $status, see $work/run.log"
[ "${verdict%%:*}" = "SCAN PASS" ] || fail "no pass verdict, see $work/run.log"
