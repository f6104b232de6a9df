#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/engine/synth}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lib=$platform/lib/NLDM
lef=$platform/lef
mkdir -p "$out"
cd "$root"
SYNTH_LIBS="$(ls $lib/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* $lib/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* | sort | tr '\n' ' ') $lib/fakeram7_256x32.lib" \
SYNTH_LEFS="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/fakeram7_256x32.lef" \
SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF*" \
SYNTH_THREADS=4 \
gatesyn tools/engine_synth.tcl "$out" \
  rtl/ifs_solver.sv rtl/ifs_seq.sv rtl/ifs_lane.sv rtl/ifs_stream.sv rtl/ifs_sweep.sv rtl/ifs_regfile.sv \
  rtl/ifs_queue.sv rtl/ifs_xbar.sv rtl/ifs_assemble.sv rtl/ifs_fma.sv rtl/ifs_add.sv rtl/ifs_recip.sv rtl/ifs_sram.sv \
  rtl/ifs_clock_gate.sv > "$out/synth.log" 2>&1
python3 tools/cell_counts.py "$out/cell_usage.txt" > "$out/cell_counts.txt" 2>&1 || true
