#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

work=build/tb/selftest
bench=build/tb/verilator/obj/Vjtr_top_tb
period_ns=7.518
caught=0
missed=0
if [ ! -x "$bench" ]; then
  echo "no bench at $bench: run tb/run_verilator.sh first"
  exit 1
fi
mkdir -p "$work"

# Each entry must end in BENCH FAIL with the named message in its log.
expect_failure() {
  local name=$1 pattern=$2 program=$3
  shift 3
  local log="$work/$name.log"
  timeout 60 "$program" "$@" +period_ns="$period_ns" > "$log" 2>&1
  if grep -v '^- ' "$log" | tail -n 1 | grep -q 'BENCH FAIL' && grep -q -- "$pattern" "$log"; then
    printf '%-26s caught\n' "$name"
    caught=$((caught + 1))
  else
    printf '%-26s MISSED, see %s\n' "$name" "$log"
    missed=$((missed + 1))
  fi
}

flip_line() {
  python3 - "$1" "$2" <<'PYTHON'
import sys
path, number = sys.argv[1], int(sys.argv[2])
lines = open(path).read().split("\n")
digit = lines[number][-1]
lines[number] = lines[number][:-1] + ("0" if digit != "0" else "1")
open(path, "w").write("\n".join(lines))
PYTHON
}

set_param() {
  sed -i "s/^$2 .*/$2 $3/" "$1"
}

# BAD CASE FILES
rm -rf "$work/cases" "$work/missing"
cp -r tests/cases "$work/cases"
cp -r tests/cases "$work/missing"
cases=$work/cases
flip_line "$cases/workload/expect.hex" 500
set_param "$cases/gaps/params.txt" path_status_end "1 1 1 3"
set_param "$cases/skip/params.txt" first_east_edge 25
set_param "$cases/clamp/params.txt" clamp_end 0
flip_line "$cases/coefchange/expect_alt.hex" 1200
flip_line "$cases/restart/expect2.hex" 700
sed -i '$d' "$cases/offsets/stim.hex"
flip_line "$cases/integral/plan.hex" 28
rm "$work/missing/workload/stim.hex"

# The second cases of skip and core_reset and the second part of integral
# run only when the first passes, so their faults go into a copy of their
# own, as does the short plan, which stops integral before its first read.
rm -rf "$work/second" "$work/peak"
cp -r tests/cases "$work/second"
cp -r tests/cases "$work/peak"
flip_line "$work/second/pending/expect.hex" 200
flip_line "$work/second/restarts/expect.hex" 1000
flip_line "$work/second/integral/expect2.hex" 300
set_param "$work/peak/pending/params.txt" pending_peak 8
sed -i '$d' "$work/peak/integral/plan.hex"

expect_failure workload_word 'workload word 499' "$bench" +test=workload +cases="$cases/"
expect_failure gaps_status 'PATH_STATUS of path 3' "$bench" +test=gaps +cases="$cases/"
expect_failure skip_timing 'timing differs from the model' "$bench" +test=skip +cases="$cases/"
expect_failure clamp_status 'STATUS at the end' "$bench" +test=clamp +cases="$cases/"
expect_failure coefchange_alt 'is neither the old' "$bench" +test=coefchange +cases="$cases/"
expect_failure restart_second 'core_reset after word 699' "$bench" +test=core_reset +cases="$cases/"
expect_failure offsets_short_stim 'disagrees with count.hex' "$bench" +test=offsets +cases="$cases/"
expect_failure integral_read 'read of 0a0 planned at T0+496 .*: 198087de, model 198087d0' "$bench" +test=integral +cases="$cases/"
expect_failure axi_reset_rerun 'axi_reset rerun word 499' "$bench" +test=axi_reset +cases="$cases/"
expect_failure missing_stim 'cannot open' "$bench" +test=workload +cases="$work/missing/"
expect_failure pending_word 'pending word 199' "$bench" +test=skip +cases="$work/second/"
expect_failure pending_peak 'never has 9 skips pending' "$bench" +test=skip +cases="$work/peak/"
expect_failure restart_sweep_word 'its data word 999' "$bench" +test=core_reset +cases="$work/second/"
expect_failure integral_second_word 'integral second part word 299' "$bench" +test=integral +cases="$work/second/"
expect_failure integral_short_plan 'plan.hex disagrees with params.txt' "$bench" +test=integral +cases="$work/peak/"

# FAULTS IN THE BENCH
expect_failure latency_offset 'differs from the specification' "$bench" +test=latency +fault=latency_offset
expect_failure phase_gain 'KP changed no word' "$bench" +test=latency +fault=phase_gain
expect_failure axi_value 'back-to-back' "$bench" +test=axi +fault=axi_value
expect_failure coef_bit 'of path 3, pass 0 register' "$bench" +test=axi +fault=coef_bit
expect_failure room 'OVERRUN of path 0 after 256 samples ahead' "$bench" +test=axi +fault=room
expect_failure reset_defaults 'FRAME_LEN register 008' "$bench" +test=axi_reset +fault=reset_frame_len
expect_failure reset_cut 'reset of 4 cycles 11 cycles after its write' "$bench" +test=axi_reset +fault=reset_cut
expect_failure frame_slip 'slip 3 word' "$bench" +test=frame +fault=frame_slip
expect_failure unknown_test 'unknown test' "$bench" +test=none
expect_failure watchdog 'watchdog' "$bench" +test=workload +watchdog_cycles=2000

# FAULTY STAND-IN FOR THE BLOCK
if verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module jtr_top_tb \
     tb/selftest/jtr_top.sv tb/jtr_top_tb.sv -Mdir "$work/obj" > "$work/build.log" 2>&1; then
  stand_in=$work/obj/Vjtr_top_tb
  expect_failure east_valids_equal 'east valids differ' "$stand_in" +test=axi
  expect_failure east_frame_with_valid 'without valid' "$stand_in" +test=axi
  expect_failure axi_b_held 'write response dropped' "$stand_in" +test=axi
  expect_failure axi_rresp_okay 'RRESP 10' "$stand_in" +test=axi
  expect_failure axi_r_held 'read data dropped' "$stand_in" +test=axi
  expect_failure axi_quiet_in_reset 'active while s_axi_aresetn' "$stand_in" +test=axi_reset
  expect_failure east_quiet_in_core_reset 'during core reset' "$stand_in" +test=core_reset
else
  echo "stand-in build failed, see $work/build.log"
  missed=$((missed + 1))
fi

# SPOILT COPIES OF THE RTL
# A sed that matches nothing leaves the file as it was, which is reported
# here rather than as a missed fault.
spoil() {
  local name=$1 file=$2 expression=$3
  sed -i "$expression" "$work/$name/$file"
  if cmp -s "rtl/$file" "$work/$name/$file"; then
    echo "spoil $name: no match in $file"
    return 1
  fi
}

build_spoilt() {
  local name=$1
  sed -e "s#^rtl/#$work/$name/#" -e "s#^-y rtl\$#-y $work/$name#" tb/rtl.f > "$work/$name/rtl.f"
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module jtr_top_tb \
    -f tb/models.f -f "$work/$name/rtl.f" tb/jtr_top_tb.sv -Mdir "$work/$name/obj" > "$work/$name/build.log" 2>&1
}

# Late: the AXI phase from the other parity of aclk_en, and a write taken
# on either valid alone. Early: the write response raised at the handshake,
# and a path read answered two edges early. Sign: LOOP_INTEGRAL read back
# with bit 31 cleared.
for name in late early sign; do
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp rtl/*.sv "$work/$name/"
done
if spoil late jtr_regfile.sv 's/axi_phase <= aclk_en;/axi_phase <= !aclk_en;/' \
   && spoil late jtr_axi_slave.sv 's/write_present = s_axi_awvalid && s_axi_wvalid;/write_present = s_axi_awvalid || s_axi_wvalid;/' \
   && build_spoilt late; then
  expect_failure axi_b_late 'axi_b_time: write to 008 taken at edge [0-9]* answered late' "$work/late/obj/Vjtr_top_tb" +test=axi
  expect_failure axi_r_late 'axi_r_time: read of 008 taken at edge [0-9]* answered late' "$work/late/obj/Vjtr_top_tb" +test=axi
  expect_failure axi_apart 'address taken at edge [0-9]*, data at [0-9]*, both due at' "$work/late/obj/Vjtr_top_tb" +test=axi
  expect_failure write_edge 'CTRL write of RUN taken at edge [0-9]*: first east word after it at edge' "$work/late/obj/Vjtr_top_tb" +test=axi
  expect_failure integral_late 'axi_r_time: read of 0a0 taken at edge [0-9]* answered late' "$work/late/obj/Vjtr_top_tb" +test=integral
else
  echo "late copy not built, see $work/late"
  missed=$((missed + 1))
fi
if spoil early jtr_axi_slave.sv 's/s_axi_bvalid <= (done && req_write)/s_axi_bvalid <= write_taken/' \
   && spoil early jtr_regfile.sv 's/!path_start_read) || path_read\[3\])/!path_start_read) || path_read[1])/' \
   && build_spoilt early; then
  expect_failure axi_b_early 'axi_b_time: write to 008 taken at edge [0-9]* answered early' "$work/early/obj/Vjtr_top_tb" +test=axi
  expect_failure axi_r_early 'axi_r_time: read of 4[0-9a-f]* taken at edge [0-9]* answered early' "$work/early/obj/Vjtr_top_tb" +test=axi
else
  echo "early copy not built, see $work/early"
  missed=$((missed + 1))
fi

if spoil sign jtr_regfile.sv "s/top_rdata = integral\[index\[1:0\]\];/top_rdata = {1'b0, integral[index[1:0]][30:0]};/" \
   && build_spoilt sign; then
  expect_failure integral_sign 'read of 0ac planned at T0+28 .*: 7ffc44ec, model fffc44ec' "$work/sign/obj/Vjtr_top_tb" +test=integral
else
  echo "sign copy not built, see $work/sign"
  missed=$((missed + 1))
fi

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
