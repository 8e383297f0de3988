#!/bin/bash
# Usage: cell_models.sh verilator|icarus COPY_DIR NETLIST...
set -eu

simulator=$1
copies=$2
shift 2
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
here=$(dirname "$0")

mkdir -p "$copies"
ls "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$liberty" > /dev/null

# SEQUENTIAL CELLS
# Icarus takes the kit's models. In Verilator the kit's flops, built from
# UDP tables, let a flop at a deep leaf of the zero-delay clock tree take the
# new value of the flop before it, which showed tile chains at half their
# length. Verilator therefore gets flops, latches and clock gates written
# from the Liberty with nonblocking assignments.
case $simulator in
icarus) models=("$kit"/asap7sc7p5t_*_RVT_TT_*.v) ;;
verilator) models=($(ls "$kit"/asap7sc7p5t_*_RVT_TT_*.v | grep -v _SEQ_)) ;;
*) echo "unknown simulator $simulator" >&2; exit 2 ;;
esac

# THRESHOLD VOLTAGES
# The kit has models of the RVT cells only. The LVT and SLVT cells have the
# same functions, so they get copies with the name suffix changed.
for suffix in $(grep -ohE '_ASAP7_75t_(R|L|SL)\b' "$@" | sed 's/.*_//' | sort -u); do
    for model in "${models[@]}"; do
        if [ "$suffix" = R ]; then
            echo "$model"
        else
            copy=$copies/$(basename "$model" .v)_$suffix.v
            sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" "$model" > "$copy"
            echo "$copy"
        fi
    done
    if [ "$simulator" = verilator ]; then
        python3 "$here/liberty_cells.py" --liberty "$liberty" --suffix "$suffix" --out "$copies/sequential_$suffix.v"
        echo "$copies/sequential_$suffix.v"
    fi
done

# PHYSICAL CELLS
echo "$kit/empty.v"
