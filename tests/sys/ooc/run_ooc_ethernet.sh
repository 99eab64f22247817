#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the Ethernet units
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/sys}/ooc
seed=${SEED:-1}
mkdir -p "$build"

rtl=$root/rtl
cdc="$rtl/cdc/sync_bit.sv $rtl/cdc/handshake_capture.sv $rtl/cdc/async_packet_fifo.sv"

# synthesis
yosys -q -l "$build/eth_transmit.yosys.log" \
  -p "read_slang $rtl/crc32_pkg.sv $rtl/eth_transmit.sv --top eth_transmit; synth_ecp5 -nowidelut -top eth_transmit -json $build/eth_transmit.json; tee -o $build/eth_transmit.stat stat"
yosys -q -l "$build/eth_address_table.yosys.log" \
  -p "read_slang $rtl/eth_address_table.sv --top eth_address_table; synth_ecp5 -nowidelut -top eth_address_table -json $build/eth_address_table.json; tee -o $build/eth_address_table.stat stat"
yosys -q -l "$build/eth_downstream.yosys.log" \
  -p "read_slang $rtl/crc32_pkg.sv $rtl/sync_packet_fifo.sv $rtl/eth_downstream.sv --top eth_downstream; synth_ecp5 -nowidelut -top eth_downstream -json $build/eth_downstream.json; tee -o $build/eth_downstream.stat stat"
yosys -q -l "$build/eth_receive.yosys.log" \
  -p "read_slang $rtl/crc32_pkg.sv $cdc $rtl/eth_receive.sv --top eth_receive; synth_ecp5 -nowidelut -top eth_receive -json $build/eth_receive.json; tee -o $build/eth_receive.stat stat"

# Place and route at 167 MHz, a third above sys_clk and rgmii_rx_clk. A missed
# clock ends nextpnr with an error, so the figures are checked below instead.
# The static placer can circle without legalizing the block RAMs, so a run is
# stopped after LIMIT seconds and then fails for want of a routed figure.
limit=${LIMIT:-1800}
for unit in eth_transmit eth_address_table eth_downstream eth_receive; do
  clocks=$here/ethernet_clocks.py
  if [ "$unit" = eth_receive ]; then clocks=$here/receive_clocks.py; fi
  status=0
  timeout "$limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" --out-of-context --placer static \
    --json "$build/$unit.json" --pre-pack "$clocks" \
    --log "$build/$unit.nextpnr.log" -q || status=$?
  echo "$status" > "$build/$unit.status"
done

failed=0
check_clock() {
  local unit=$1 clock=$2 fmax rams luts
  fmax=$(sed -n "s/.*Max frequency for clock *'$clock': \([0-9.]*\) MHz.*/\1/p" "$build/$unit.nextpnr.log" | tail -1)
  rams=$(sed -n 's/.*DP16KD:[[:space:]]*\([0-9]*\)\/.*/\1/p' "$build/$unit.nextpnr.log" | tail -1)
  luts=$(awk '$2 == "LUT4" {print $1}' "$build/$unit.stat" | tail -1)
  # A stopped run may have left the placer's estimate as its last figure
  if [ "$(cat "$build/$unit.status")" = 124 ]; then
    echo "FAIL $unit $clock: stopped after $limit s"
    failed=1
  elif [ -z "$fmax" ] || [ -z "$rams" ] || [ -z "$luts" ]; then
    echo "FAIL $unit $clock: no routed figure or cell count"
    failed=1
  elif awk -v f="$fmax" 'BEGIN { exit !(f >= 167) }'; then
    echo "PASS $unit $clock: $fmax MHz against 167 MHz, $luts LUT4, $rams DP16KD"
  else
    echo "FAIL $unit $clock: $fmax MHz against 167 MHz, $luts LUT4, $rams DP16KD"
    failed=1
  fi
}

check_clock eth_transmit clk
check_clock eth_address_table clk
check_clock eth_downstream clk
check_clock eth_receive rx_clk
check_clock eth_receive sys_clk

# The table must take exactly three block RAMs
if [ "$(sed -n 's/.*DP16KD:[[:space:]]*\([0-9]*\)\/.*/\1/p' "$build/eth_address_table.nextpnr.log" | tail -1)" != 3 ]; then
  echo "FAIL eth_address_table: not three DP16KD"
  failed=1
fi
exit $failed
