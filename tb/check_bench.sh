#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

work=${SELFTEST_DIR:-build/tb/selftest}
bench=${WORK_DIR:-build/tb/verilator}/obj/Vjtr_top_tb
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

# Stream $2 of every word takes the value it had in the word before, so the
# model's stream runs one symbol behind the block's.
delay_stream() {
  python3 - "$1" "$2" <<'PYTHON'
import sys
path, stream = sys.argv[1], int(sys.argv[2])
lines = open(path).read().split("\n")
numbers = [i for i, line in enumerate(lines) if line and not line.startswith("//")]
mask = ((1 << 28) - 1) << (28 * stream)
values = [int(lines[i], 16) for i in numbers]
for i, before in zip(numbers[1:], values[:-1]):
    lines[i] = f"{(int(lines[i], 16) & ~mask) | (before & mask):029x}"
open(path, "w").write("\n".join(lines))
PYTHON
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
flip_line "$cases/hold/expect.hex" 331
flip_line "$cases/drift/expect.hex" 1000
flip_line "$cases/align/expect.hex" 1000
flip_line "$cases/locked_noise/expect.hex" 3000
set_param "$cases/locked_noise/params.txt" east_words 5996
set_param "$cases/locked_noise/params.txt" moves_allowed "0 1 1 0"
rm "$work/missing/workload/stim.hex"

# The second cases of skip, core_reset and align and the second part of
# integral run only when the first passes, so their faults go into a copy of
# their own, as does the short plan, which stops integral before its first
# read. The plan of hold and the delayed stream of align go there too, since
# the copy above spoils their words, and so do the spoilt figures of
# drift_kept and of locked_noise. locked_acquire is played only when
# locked_noise passes, and its faults go into two copies of their own.
rm -rf "$work/second" "$work/peak" "$work/acquire" "$work/unlocked"
cp -r tests/cases "$work/second"
cp -r tests/cases "$work/peak"
cp -r tests/cases "$work/acquire"
cp -r tests/cases "$work/unlocked"
flip_line "$work/second/pending/expect.hex" 200
flip_line "$work/second/restarts/expect.hex" 1000
flip_line "$work/second/integral/expect2.hex" 300
flip_line "$work/second/hold/plan.hex" 53
set_param "$work/peak/pending/params.txt" pending_peak 8
sed -i '$d' "$work/peak/integral/plan.hex"
set_param "$work/second/align_acquire/params.txt" lock_streams_apart 1
delay_stream "$work/peak/align/expect.hex" 2
set_param "$work/second/drift_kept/params.txt" skips 5
set_param "$work/second/locked_noise/params.txt" steps_after_lock "0 0 2 0"
set_param "$work/peak/locked_noise/params.txt" moves_allowed "1 1 1 1"
flip_line "$work/acquire/locked_acquire/expect.hex" 7000
set_param "$work/acquire/locked_acquire/params.txt" moves_allowed "1 1 1 0"
set_param "$work/acquire/locked_acquire/params.txt" lock_skips 2
set_param "$work/unlocked/locked_acquire/params.txt" locked_from_word "3806 7100 3687 -1"
set_param "$work/unlocked/locked_acquire/params.txt" moves_allowed "1 1 2 0"

# wide is played only when both align cases pass, and wide_low only when wide
# passes too, so each fault of theirs goes into a copy of the four cases of
# its own. Word 19000 of wide lies within the last 1000 words. With
# samples_late 0.3 sample apart, the trackers of wide_low are allowed 1741
# apart, against 2080 in the case.
align_cases() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp -r tests/cases/align tests/cases/align_acquire tests/cases/wide tests/cases/wide_low "$work/$1/"
}
for name in wide_east wide_right wide_decision wide_spread wide_low_apart wide_low_right wide_low_spread; do
  align_cases "$name"
done
delay_stream "$work/wide_east/wide/expect.hex" 3
set_param "$work/wide_right/wide/params.txt" lock_decisions_right "1000 1000 999 1000"
flip_line "$work/wide_decision/wide/expect.hex" 19001
set_param "$work/wide_spread/wide/params.txt" lock_tracker_spread 1742
set_param "$work/wide_low_apart/wide_low/params.txt" lock_streams_apart 1
set_param "$work/wide_low_right/wide_low/params.txt" lock_decisions_right "949 1000 1000 1000"
set_param "$work/wide_low_spread/wide_low/params.txt" samples_late "0.70 0.80 0.90 1.00"

# end_reference is played only when both earlier cases of locked pass, and
# slow_close only when end_reference passes too, so each of their faults, and
# each steps_on_one_symbol set to 1, goes into a copy of the four cases of its
# own. samples_late of end_reference 0.334 sample apart allows the trackers
# 1880 apart, against 3488 in the case.
locked_cases() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp -r tests/cases/locked_noise tests/cases/locked_acquire tests/cases/end_reference tests/cases/slow_close "$work/$1/"
}
for name in end_reference_word end_reference_apart end_reference_right end_reference_spread end_reference_delays \
            end_reference_east slow_close_word slow_close_apart slow_close_right slow_close_spread slow_close_skips \
            slow_close_east locked_noise_together locked_acquire_together end_reference_together slow_close_together; do
  locked_cases "$name"
done
flip_line "$work/end_reference_word/end_reference/expect.hex" 15000
set_param "$work/end_reference_apart/end_reference/params.txt" lock_streams_apart 1
set_param "$work/end_reference_right/end_reference/params.txt" lock_decisions_right "997 949 1000 1000"
set_param "$work/end_reference_spread/end_reference/params.txt" lock_tracker_spread 3974
set_param "$work/end_reference_delays/end_reference/params.txt" samples_late "1.716 1.382 1.716 1.716"
delay_stream "$work/end_reference_east/end_reference/expect.hex" 1
flip_line "$work/slow_close_word/slow_close/expect.hex" 15000
set_param "$work/slow_close_apart/slow_close/params.txt" lock_streams_apart 1
set_param "$work/slow_close_right/slow_close/params.txt" lock_decisions_right "990 993 949 991"
set_param "$work/slow_close_spread/slow_close/params.txt" lock_tracker_spread 701
set_param "$work/slow_close_skips/slow_close/params.txt" lock_skips 2
delay_stream "$work/slow_close_east/slow_close/expect.hex" 3
set_param "$work/locked_noise_together/locked_noise/params.txt" steps_on_one_symbol "0 0 1 0"
set_param "$work/locked_acquire_together/locked_acquire/params.txt" steps_on_one_symbol "0 1 0 0"
set_param "$work/end_reference_together/end_reference/params.txt" steps_on_one_symbol "0 1 0 0"
set_param "$work/slow_close_together/slow_close/params.txt" steps_on_one_symbol "0 0 0 1"
rm -rf "$work/chain_slow_close"
cp -r tests/cases "$work/chain_slow_close"
flip_line "$work/chain_slow_close/slow_close/expect.hex" 15000

expect_failure workload_word 'workload word 499' "$bench" +test=workload +cases="$cases/"
expect_failure drift_word 'drift word 999' "$bench" +test=drift +cases="$cases/"
expect_failure align_word 'align word 999' "$bench" +test=align +cases="$cases/"
expect_failure align_lock 'align_acquire: streams on different symbols$' "$bench" +test=align +cases="$work/second/"
expect_failure align_east 'align: streams on different symbols at the east port, shifts 0 0 1 0' "$bench" +test=align +cases="$work/peak/"
expect_failure wide_east 'wide: streams on different symbols at the east port, shifts 0 0 0 1' "$bench" +test=align +cases="$work/wide_east/"
expect_failure wide_right 'wide: 999 of 1000 decisions of stream 2 right' "$bench" +test=align +cases="$work/wide_right/"
expect_failure wide_decision "wide: stream 0 matches 999 of the model's last 1000 decisions at best" "$bench" +test=align +cases="$work/wide_decision/"
expect_failure wide_spread 'wide: trackers 1742 apart in the last symbols, 1741 allowed' "$bench" +test=align +cases="$work/wide_spread/"
expect_failure wide_low_apart 'wide_low: streams on different symbols$' "$bench" +test=align +cases="$work/wide_low_apart/"
expect_failure wide_low_right 'wide_low: 949 of 1000 decisions of stream 0 right' "$bench" +test=align +cases="$work/wide_low_right/"
expect_failure wide_low_spread 'wide_low: trackers 2080 apart in the last symbols, 1741 allowed' "$bench" +test=align +cases="$work/wide_low_spread/"
expect_failure drift_kept_skips 'drift_kept: 5 skips where the rate offset gives 3.00' "$bench" +test=drift +cases="$work/second/"
expect_failure locked_noise_word 'locked_noise word 2999' "$bench" +test=locked +cases="$cases/"
expect_failure locked_acquire_word 'locked_acquire word 6999' "$bench" +test=locked +cases="$work/acquire/"
expect_failure locked_count 'locked_noise: params.txt gives 5996 words, count.hex 5997' "$bench" +test=locked +cases="$cases/"
expect_failure locked_two_first 'locked_noise: streams 0 and 3 both allowed no move' "$bench" +test=locked +cases="$cases/"
expect_failure locked_moves_range 'locked_acquire: 2 moves allowed on stream 2' "$bench" +test=locked +cases="$work/unlocked/"
expect_failure locked_steps 'locked_noise: stream 2 steps other than one symbol 2 times after its lock at word 2418, 1 allowed' "$bench" +test=locked +cases="$work/second/"
expect_failure locked_first_moved 'locked_acquire: stream 0 locked before stream 3, which is allowed no move' "$bench" +test=locked +cases="$work/acquire/"
expect_failure locked_none_first 'locked_noise: every stream allowed a move' "$bench" +test=locked +cases="$work/peak/"
expect_failure locked_late 'locked_acquire: stream 1 locks at word 7100, within the last 1000 words' "$bench" +test=locked +cases="$work/unlocked/"
expect_failure locked_never 'locked_acquire: stream 3 never locks' "$bench" +test=locked +cases="$work/unlocked/"
expect_failure locked_last_skips 'locked_acquire: 2 skips in the last symbols where the rate offset gives 0.40' "$bench" +test=locked +cases="$work/acquire/"
expect_failure end_reference_word 'end_reference word 14999' "$bench" +test=locked +cases="$work/end_reference_word/"
expect_failure end_reference_apart 'end_reference: streams on different symbols$' "$bench" +test=locked +cases="$work/end_reference_apart/"
expect_failure end_reference_right 'end_reference: 949 of 1000 decisions of stream 1 right' "$bench" +test=locked +cases="$work/end_reference_right/"
expect_failure end_reference_spread 'end_reference: trackers 3974 apart in the last symbols, 3973 allowed' "$bench" +test=locked +cases="$work/end_reference_spread/"
expect_failure end_reference_delays 'end_reference: trackers 3488 apart in the last symbols, 1880 allowed' "$bench" +test=locked +cases="$work/end_reference_delays/"
expect_failure end_reference_east 'end_reference: streams on different symbols at the east port, shifts 0 1 0 0' "$bench" +test=locked +cases="$work/end_reference_east/"
expect_failure slow_close_word 'slow_close word 14999' "$bench" +test=locked +cases="$work/slow_close_word/"
expect_failure slow_close_apart 'slow_close: streams on different symbols$' "$bench" +test=locked +cases="$work/slow_close_apart/"
expect_failure slow_close_right 'slow_close: 949 of 1000 decisions of stream 2 right' "$bench" +test=locked +cases="$work/slow_close_right/"
expect_failure slow_close_spread 'slow_close: trackers 701 apart in the last symbols, 700 allowed' "$bench" +test=locked +cases="$work/slow_close_spread/"
expect_failure slow_close_skips 'slow_close: 2 skips in the last symbols where the rate offset gives 0.25' "$bench" +test=locked +cases="$work/slow_close_skips/"
expect_failure slow_close_east 'slow_close: streams on different symbols at the east port, shifts 0 0 0 1' "$bench" +test=locked +cases="$work/slow_close_east/"
expect_failure locked_noise_together 'locked_noise: stream 2 steps other than one symbol 1 times after its lock with the four streams on one symbol' "$bench" +test=locked +cases="$work/locked_noise_together/"
expect_failure locked_acquire_together 'locked_acquire: stream 1 steps other than one symbol 1 times after its lock with the four streams on one symbol' "$bench" +test=locked +cases="$work/locked_acquire_together/"
expect_failure end_reference_together 'end_reference: stream 1 steps other than one symbol 1 times after its lock with the four streams on one symbol' "$bench" +test=locked +cases="$work/end_reference_together/"
expect_failure slow_close_together 'slow_close: stream 3 steps other than one symbol 1 times after its lock with the four streams on one symbol' "$bench" +test=locked +cases="$work/slow_close_together/"
expect_failure gaps_status 'PATH_STATUS of path 3' "$bench" +test=gaps +cases="$cases/"
expect_failure skip_timing 'timing differs from the model' "$bench" +test=skip +cases="$cases/"
expect_failure clamp_status 'STATUS at the end' "$bench" +test=clamp +cases="$cases/"
expect_failure coefchange_alt 'is neither the old' "$bench" +test=coefchange +cases="$cases/"
expect_failure restart_second 'core_reset after word 699' "$bench" +test=core_reset +cases="$cases/"
expect_failure offsets_short_stim 'disagrees with count.hex' "$bench" +test=offsets +cases="$cases/"
expect_failure integral_read 'read of 0a0 planned at T0+508 .*: 089ed60a, model 089ed600' "$bench" +test=integral +cases="$cases/"
expect_failure axi_reset_rerun 'axi_reset rerun word 499' "$bench" +test=axi_reset +cases="$cases/"
expect_failure missing_stim 'cannot open' "$bench" +test=workload +cases="$work/missing/"
expect_failure pending_word 'pending word 199' "$bench" +test=skip +cases="$work/second/"
expect_failure pending_peak 'never has 9 skips pending' "$bench" +test=skip +cases="$work/peak/"
expect_failure restart_sweep_word 'its data word 999' "$bench" +test=core_reset +cases="$work/second/"
expect_failure integral_second_word 'integral second part word 299' "$bench" +test=integral +cases="$work/second/"
expect_failure integral_short_plan 'plan.hex disagrees with params.txt' "$bench" +test=integral +cases="$work/peak/"
expect_failure hold_word 'hold part 0 word 330' "$bench" +test=hold +cases="$cases/"
expect_failure hold_held_read 'hold part 0: read of 0a8 planned at T0+682 .*: 000028d8, model 000028d0' "$bench" +test=hold +cases="$work/second/"

# FAULTS IN THE BENCH
expect_failure latency_offset 'differs from the specification' "$bench" +test=latency +fault=latency_offset
expect_failure phase_gain 'KP changed no word' "$bench" +test=latency +fault=phase_gain
expect_failure axi_value 'back-to-back' "$bench" +test=axi +fault=axi_value
expect_failure coef_bit 'of path 3, pass 0 register' "$bench" +test=axi +fault=coef_bit
expect_failure room 'OVERRUN of path 0 after 256 samples ahead' "$bench" +test=axi +fault=room
expect_failure reset_defaults 'FRAME_LEN register 008' "$bench" +test=axi_reset +fault=reset_frame_len
expect_failure reset_cut 'reset of 4 cycles 11 cycles after its write' "$bench" +test=axi_reset +fault=reset_cut
expect_failure frame_slip 'slip 3 word' "$bench" +test=frame +fault=frame_slip

# HOLD in bit 2 of every CTRL write leaves the loops running, and each
# planned CTRL write taken one aclk cycle late or early moves one loop update
# across the change of HOLD. The write at the end of the second core reset
# clears HOLD in place of setting it.
expect_failure hold_bit 'CTRL after a write of 2 register 000 reads 00000000, expected 00000002' "$bench" +test=hold +fault=hold_bit
expect_failure hold_ignored 'LOOP_INTEGRAL\[2\] changed while HOLD is 1' "$bench" +test=hold +fault=hold_bit
expect_failure hold_late 'hold part 0: read of 0a0 planned at T0+660 .*: 000018e8, model 000018c0' "$bench" +test=hold +fault=hold_late
expect_failure hold_early 'hold part 0: read of 0a0 planned at T0+660 .*: 000018d8, model 000018c0' "$bench" +test=hold +fault=hold_early
expect_failure hold_after_reset 'hold part 4: LOOP_INTEGRAL\[0\] changed while HOLD is 1' "$bench" +test=hold +fault=hold_after_reset
expect_failure unknown_test 'unknown test' "$bench" +test=none
expect_failure watchdog 'watchdog' "$bench" +test=workload +watchdog_cycles=2000

# CHAINED RUN
# The second test runs from both resets whether the first passed or not, and
# a failure of either ends the run with its message. Without the resets,
# hold finds RUN still set by integral.
expect_failure chain_first 'read of 0a0 planned at T0+508 .*: 089ed60a, model 089ed600' "$bench" +test=integral +then=hold +cases="$cases/"
expect_failure chain_second 'hold part 0 word 330' "$bench" +test=integral +then=hold +cases="$cases/"
expect_failure chain_hold_late 'hold part 0: read of 0a0 planned at T0+660 .*: 000018e8, model 000018c0' "$bench" +test=integral +then=hold +fault=hold_late
expect_failure chain_integral_second 'integral second part word 299' "$bench" +test=hold +then=integral +cases="$work/second/"
expect_failure chain_without_reset 'hold: CTRL after reset register 000 reads 00000001' "$bench" +test=integral +then=hold +fault=then_without_reset
expect_failure chain_unknown "unknown test 'none'" "$bench" +test=integral +then=none
expect_failure chain_locked 'locked_noise word 2999' "$bench" +test=align +then=locked +cases="$cases/"
expect_failure chain_slow_close 'slow_close word 14999' "$bench" +test=align +then=locked +cases="$work/chain_slow_close/"
expect_failure chain_xcheck 'cannot follow another test' "$bench" +test=integral +then=xcheck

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
  expect_failure integral_sign 'read of 0ac planned at T0+28 .*: 7ffd4c98, model fffd4c98' "$work/sign/obj/Vjtr_top_tb" +test=integral
else
  echo "sign copy not built, see $work/sign"
  missed=$((missed + 1))
fi

# FAULTS PLANTED IN THE BENCH
expect_failure slip_levels 'words before the cut not of the old samples' "$bench" +test=slip +fault=slip_levels
expect_failure slip_whole 'the restart does not cut the slip in two' "$bench" +test=slip +fault=slip_whole
expect_failure slip_cut 'do not come every 2 edges on the wanted parity' "$bench" +test=slip +fault=slip_cut
expect_failure slip_frame_len 'markers after the restart missing or broken' "$bench" +test=slip +fault=slip_frame_len
expect_failure slip_stopped 'no words flowing before the slip is written' "$bench" +test=slip +fault=slip_stopped
expect_failure slip_left 'FRAME_SLIP reads 1 at the end' "$bench" +test=slip +fault=slip_left
expect_failure sweep_junk 'restart sweep: segment 1 starts at edge' "$bench" +test=core_reset +fault=sweep_junk

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
