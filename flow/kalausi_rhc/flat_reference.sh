#!/bin/sh
# flat_reference.sh TOP_DIR FLAT_DIR LANE_DIR COARSE_DIR THREADS
set -eu
top_dir=$1
flat_dir=$2
lane_dir=$3
coarse_dir=$4
threads=$5
reports=$top_dir/reports
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# ROUTED NETLIST
netlist_script=$(mktemp)
trap 'rm -f "$netlist_script"' EXIT
cat > "$netlist_script" <<TCL
read_db $top_dir/5_route.odb
write_verilog $reports/5_route.v
TCL
openroad -no_init -no_splash -exit "$netlist_script"

# ONE SESSION A MODE AND CORNER
rm -f $reports/flat_reference*.txt
pids=""
for mode in func shift; do
  for corner in slow fast; do
    phy=$(case $corner in slow) echo ss ;; fast) echo ff ;; esac)
    env REFERENCE_MODE=$mode REFERENCE_CORNER=$corner REFERENCE_DIR=$reports \
      CLOCK_LIBS="$kit/fakeregfile_128x64.lib $kit/fakeram_256x64.lib views/tx_phy_$phy.lib" \
      REFERENCE_TOP_NETLIST=$reports/5_route.v REFERENCE_TOP_SPEF=$reports/5_route.spef \
      REFERENCE_LANE_NETLIST=$lane_dir/6_final.v REFERENCE_LANE_SPEF=$flat_dir/rhc_lane.spef \
      REFERENCE_COARSE_NETLIST=$coarse_dir/6_final.v REFERENCE_COARSE_SPEF=$flat_dir/rhc_coarse.spef \
      sta -no_init -no_splash -threads $threads -exit flow/kalausi_rhc/flat_reference.tcl \
      > $reports/flat_reference_${mode}_$corner.log 2>&1 &
    pids="$pids $!"
  done
done
status=0
for pid in $pids; do
  wait $pid || status=1
done
for mode in func shift; do
  for corner in slow fast; do
    grep -h '^reference' $reports/flat_reference_${mode}_$corner.txt || status=1
  done
done
cat $reports/flat_reference_*_*.txt > $reports/flat_reference.txt
exit $status
