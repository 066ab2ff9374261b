#!/bin/bash
set -euo pipefail

# The kit ships RVT models only. The netlist also uses LVT (_L) and SLVT (_SL) cells, whose
# function is the same, so each model is written once per flavour under its own name.
source_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
output=$1

files="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v"
for file in $files; do
  if [ ! -f "$source_dir/$file" ]; then
    echo "missing cell model $source_dir/$file" >&2
    exit 1
  fi
done

# Flops and latches get 20 ps from clock to output. Without timing, a flop behind a clock gate
# or buffer would otherwise take its clock a delta later and read the new value of the flop
# ahead of it.
mkdir -p "$(dirname "$output")"
: > "$output.new"
for flavour in R L SL; do
  for file in $files; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_IQN\?);/\1buf #0.02 (\2, int_fwire_I\2);/' \
        "$source_dir/$file" >> "$output.new"
  done
done

delayed=$(grep -c 'buf #0.02' "$output.new" || true)
if [ "$delayed" -ne 69 ]; then
  echo "expected 69 delayed flop and latch outputs (23 cells in 3 flavours), found $delayed" >&2
  exit 1
fi
mv "$output.new" "$output"
