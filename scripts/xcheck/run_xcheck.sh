#!/usr/bin/env bash
# Four-state reset check of rxdma in Icarus: run_xcheck.sh RTL_DIR OUT_DIR
#
# Exit status: 0 pass, 1 a control output was unknown after reset, 2 the
# RTL did not compile or the run did not finish. XCHECK_CORE=yosys hands the
# core pipeline to Yosys (read_slang) for elaboration first, for RTL that
# Icarus cannot parse. The default compiles every file directly.
set -u -o pipefail

rtl=${1:?RTL directory}
out=${2:?output directory}
here=$(cd "$(dirname "$0")" && pwd)
core_frontend=${XCHECK_CORE:-direct}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$out"
rm -f "$out"/xcheck.vvp "$out"/compile.log "$out"/run.log

# sources, package first
rtl_files=("$rtl"/rxdma_core_pkg.sv)
for file in "$rtl"/rxdma*.sv; do
  [[ $file == */rxdma_core_pkg.sv ]] || rtl_files+=("$file")
done

# kit models
kit_files=(
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)

# optional elaboration of the core pipeline
core_modules=(rxdma_core_pkg rxdma_core rxdma_intake rxdma_context rxdma_sgl_cache rxdma_translator rxdma_parking rxdma_sgl_arbiter)
if [[ $core_frontend == yosys ]]; then
  core_files=()
  sim_files=()
  for file in "${rtl_files[@]}"; do
    name=$(basename "$file" .sv)
    if [[ " ${core_modules[*]} " == *" $name "* ]]; then
      core_files+=("$file")
    else
      sim_files+=("$file")
    fi
  done

  # The wrappers stay in Icarus with the kit models, so Yosys gets their ports only.
  : > "$out"/wrapper_ports.sv
  for wrapper in rxdma_sram_256x64 rxdma_sram_64x64 rxdma_clock_gate; do
    sed -n '/^module/,/^);/p' "$rtl"/$wrapper.sv >> "$out"/wrapper_ports.sv
    echo "endmodule" >> "$out"/wrapper_ports.sv
  done
  cat > "$out"/core_elaborate.ys <<EOF
read_slang --top rxdma_core --empty-blackboxes ${core_files[*]} $out/wrapper_ports.sv
hierarchy -top rxdma_core
proc
bwmuxmap
opt_clean
write_verilog -noattr $out/core_elaborated.v
EOF
  if ! TMPDIR=/tmp yosys -q -l "$out"/core_elaborate.log -s "$out"/core_elaborate.ys > /dev/null 2>&1; then
    echo "XCHECK FAIL: Yosys could not elaborate the core pipeline (see $out/core_elaborate.log)"
    grep -i -m 20 "error" "$out"/core_elaborate.log
    exit 2
  fi
  rtl_files=("${sim_files[@]}" "$out"/core_elaborated.v)
elif [[ $core_frontend != direct ]]; then
  echo "XCHECK FAIL: XCHECK_CORE must be direct or yosys, not $core_frontend"
  exit 2
fi

# compile
iverilog -g2012 -DFUNCTIONAL -s rxdma_xcheck_tb -o "$out"/xcheck.vvp \
  "$here"/rxdma_xcheck_tb.sv "${rtl_files[@]}" "${kit_files[@]}" \
  -l "$cells"/sg13g2_stdcell.v -l "$cells"/sg13g2_udp.v > "$out"/compile.log 2>&1
status=$?

# The cell library's specify blocks give many "sorry" notes that do not matter here.
if [[ $status -ne 0 || ! -f $out/xcheck.vvp ]]; then
  echo "XCHECK FAIL: Icarus could not compile the RTL (exit $status, full log in $out/compile.log)"
  grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_" "$out"/compile.log | head -60
  exit 2
fi

# run
timeout 600 vvp -n "$out"/xcheck.vvp > "$out"/run.log 2>&1
status=$?
grep -v "^VCD" "$out"/run.log

if grep -q "^XCHECK FAIL" "$out"/run.log; then
  exit 1
fi
if [[ $status -ne 0 ]] || [[ $(grep "^XCHECK" "$out"/run.log | tail -1) != "XCHECK PASS" ]]; then
  echo "XCHECK FAIL: the simulation did not finish (exit $status)"
  exit 2
fi
exit 0
