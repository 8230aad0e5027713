#!/bin/bash
# Run pass9: input ports in the one-cycle fan-in of a register, on a synthesized netlist
# Usage: runs/pass9/port_cone.sh synth.v 'u_walker.step_table[220]$_DFF_P_'
set -euo pipefail
netlist=$1
cell=$2
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Read the slow-corner cells and macros as black boxes
script=$work/cone.ys
for file in "$lib"/asap7sc7p5t_*_SS_nldm_*.lib*; do
    case $file in
        *.gz) zcat "$file" > "$work/$(basename "$file" .gz)"; echo "read_liberty -lib $work/$(basename "$file" .gz)" >> "$script" ;;
        *) echo "read_liberty -lib $file" >> "$script" ;;
    esac
done
for macro in fakeram7_64x256 fakeram_256x128 fakeregfile_128x64; do
    echo "read_liberty -lib $lib/$macro.lib" >> "$script"
done

# Walk back from the register to flip-flop and SRAM outputs
cat >> "$script" <<YS
read_verilog $netlist
hierarchy -top usr
setattr -mod -unset keep_hierarchy *
flatten
select -set cone c:$cell %ci*:-[QN,Q,rd_out,CLK,clk]
select -list @cone i:* %i
select -count @cone
YS
echo "port cone: $cell in $netlist"
yosys -s "$script" > "$work/cone.log" 2>&1 || { tail -20 "$work/cone.log"; echo "port cone: FAIL, yosys stopped"; exit 1; }
ports=$(grep -c '^usr/' "$work/cone.log" || true)
grep '^usr/' "$work/cone.log" || true
grep 'objects\.$' "$work/cone.log" | tail -1
echo "port cone: $ports input ports in the cone"
