#!/bin/bash
set -euo pipefail

netlist=$1
stages=$2
folder=$3
num_mad=$4
threads=$5
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# LIBRARIES
libraries=$(ls $nldm/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib* | sort)
macros="$nldm/fakeram7_64x21.lib $nldm/fakeram_256x128.lib $nldm/fakeram7_64x256.lib"

# INPUTS
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder and
# reads everything from the folder below it.
rm -rf "$folder"
mkdir -p "$folder/in"
work=$(readlink -f "$folder")

lib_words=""
for library in $libraries $macros; do
  lib_words="$lib_words --lib $library"
done
${SYNTHESIS:-gatesyn} ref --top pfu -G NUM_MAD=$num_mad $lib_words --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(cat rtl/pfu.f) > "$work/ref.log" 2>&1

# The scan outputs are not compared, so the netlist loses them as the reference does.
sed -e '1,/;/s/ scan_out,//' -e 's/^\( *\)output \(\[11:0\] \)\?scan_out;/\1wire \2scan_out;/' \
  "$netlist" > "$work/in/net.v"
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
fi

# JOB
lib_list=$(printf "'%s', " $libraries $macros)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'pfu'"
  echo "verilog_design2_top: 'pfu'"
  echo "liberty_files: [${lib_list%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  if [ -d "$work/in/stages" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

# CHECK
# Only exit 0 is a proof; 2 means no answer, which fails too.
cd "$work"
${EQUIVALENCE:-eqcheck} --config job.yaml > equiv.log 2>&1 || { tail -n 30 equiv.log; exit 1; }
tail -n 5 equiv.log
