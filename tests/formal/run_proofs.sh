#!/usr/bin/env bash
# ============================================================================
# run_proofs.sh    Equivalence proofs of surviving mutants
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/formal
rm -rf "$out"
mkdir -p "$out"
failed=0

for tool in yosys sby yosys-abc yices-smt2 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL tool $tool not found"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------

# mutate SOURCE LINE TEXT SED_SCRIPT COPY
# The named line must still read TEXT, so an edit of the RTL stops the run
# instead of proving something else. The module is renamed with _mutant.
mutate() {
  local source=$1 line=$2 text=$3 script=$4 copy=$5
  local module
  if [ "$(sed -n "${line}p" "$source")" != "$text" ]; then
    echo "FAIL $copy: $source:$line no longer reads '$text'"
    return 1
  fi
  module=$(basename "$source" .sv)
  sed -e "$script" -e "s/^module ${module}\b/module ${module}_mutant/" "$source" > "$copy"
  if cmp -s <(sed -e "s/^module ${module}\b/module ${module}_mutant/" "$source") "$copy"; then
    echo "FAIL $copy: the edit changed nothing"
    return 1
  fi
}

# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------

# prove NAME EXPECT ENGINE MULTICLOCK HARNESS MUTANTS RTL... -- CORRESPOND...
# HARNESS and MUTANTS may each hold several files, the miter top last.
# Builds the miter of HARNESS from the RTL and the mutated copy, pairs the
# registers (correspond.py), runs SBY, and compares the status with EXPECT
# (PASS for a proof, FAIL for a negative case). Reads past the end of an
# array and their undriven mux inputs are set to 0, the same in both copies.
prove() {
  local name=$1 expect=$2 engine=$3 multiclock=$4 harness=$5 mutant=$6
  shift 6
  local rtl=() options=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    rtl+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift
  options=("$@")

  local dir=$out/$name
  local top start status seconds
  top=$(basename "${harness##* }" .sv)
  mkdir -p "$dir"
  start=$(date +%s)

  # Miter
  if ! yosys -q -l "$dir/miter.log" -p "
      read_slang --ignore-assertions ${rtl[*]} $mutant
      read_verilog -formal -sv $harness
      prep -top $top
      flatten
      memory_map
      dffunmap
      setundef -undriven -zero
      setundef -zero
      opt_clean
      write_rtlil $dir/miter.il" > /dev/null 2>&1; then
    echo "FAIL $name: miter build, see $dir/miter.log" > "$dir/result"
    return
  fi

  if ! python3 tests/formal/correspond.py "$dir/miter.il" "$dir/paired.il" "${options[@]}" \
      > "$dir/correspond.log" 2>&1; then
    echo "FAIL $name: $(tail -1 "$dir/correspond.log")" > "$dir/result"
    return
  fi

  cat > "$dir/proof.sby" <<EOF
[options]
mode prove
multiclock $multiclock

[engines]
$engine

[script]
read_rtlil paired.il
prep -top $top

[files]
paired.il $PWD/$dir/paired.il
EOF

  timeout 1800 sby -f -d "$dir/sby" "$dir/proof.sby" > "$dir/sby.log" 2>&1
  status=$(cat "$dir/sby/status" 2>/dev/null | awk '{print $1}')
  status=${status:-ERROR}
  seconds=$(( $(date +%s) - start ))

  if [ "$status" = "$expect" ]; then
    echo "PASS $name: $status as expected, ${seconds} s" > "$dir/result"
  else
    echo "FAIL $name: $status, expected $expect, ${seconds} s, see $dir/sby.log" > "$dir/result"
  fi
}

# Two proofs at a time, results in the order of the calls
order=()
run() {
  order+=("$1")
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  prove "$@" &
}

# rename SOURCE COPY
# An unchanged copy, for a miter that takes two mutated modules
rename() {
  local module
  module=$(basename "$1" .sv)
  sed -e "s/^module ${module}\b/module ${module}_mutant/" "$1" > "$2"
}

mutants=$out/mutants
mkdir -p "$mutants"
pkg=rtl/crowfoot_pkg.sv

# ============================================================================
# Slice, write stage
# ============================================================================

# Slice mutant 14: beat_last also reloads from high_last without a pending
# high beat. It is compared while mc_wdata_valid is high, the only time that
# write_done reads it.
stage=rtl/sl_write_stage.sv
mutate $stage 301 "      beat_last      <= high_last;" \
  "301a\\    end else if (1'b1 \&\& (!mc_wdata_valid || mc_wdata_ready)) begin\n      beat_last      <= high_last;" \
  $mutants/write_stage_13.sv || failed=$((failed + 1))
run slice_14 PASS "abc pdr" off tests/formal/write_stage_miter.sv $mutants/write_stage_13.sv \
  $pkg $stage -- --when beat_last=mc_wdata_valid

# Negative: the low beat marked last, so write_done comes a beat early
mutate $stage 295 "      beat_last      <= 1'b0;" "295s/1'b0/1'b1/" \
  $mutants/write_stage_negative.sv || failed=$((failed + 1))
run slice_14_negative FAIL "abc pdr" off tests/formal/write_stage_miter.sv $mutants/write_stage_negative.sv \
  $pkg $stage -- --when beat_last=mc_wdata_valid

# ============================================================================
# Slice, completion unit
# ============================================================================

completion=rtl/sl_completion.sv

# Slice mutant 20: context_fetched follows the reset alone, so first_word and
# last_word reload in every cycle. They are compared while word_valid is
# high, the only time they are read.
mutate $completion 111 "      context_fetched <= context_read;" "111s/context_read;/1'b1;/" \
  $mutants/completion_18.sv || failed=$((failed + 1))
run slice_20 PASS "abc pdr" off tests/formal/completion_miter.sv $mutants/completion_18.sv \
  $pkg $completion -- --differ context_fetched --when first_word=word_valid --when last_word=word_valid

# Edits that an earlier draw of the slice left alive (its mutants 19 and 29):
# a reset sets failed of tag 20 or tag 10.
# The entry is compared once the tag's context has been written.
mutate $completion 139 "        failed[t]   <= 1'b0;" "139s/1'b0/1'(t == 20)/" \
  $mutants/completion_19.sv || failed=$((failed + 1))
run slice_failed_20 PASS "abc pdr" off tests/formal/completion_miter.sv $mutants/completion_19.sv \
  $pkg $completion -- "--when=failed[20]=@cleared [20]"

mutate $completion 139 "        failed[t]   <= 1'b0;" "139s/1'b0/1'(t == 10)/" \
  $mutants/completion_29.sv || failed=$((failed + 1))
run slice_failed_10 PASS "abc pdr" off tests/formal/completion_miter.sv $mutants/completion_29.sv \
  $pkg $completion -- "--when=failed[10]=@cleared [10]"

# Negative: the context is never fetched, so words land at stale addresses
mutate $completion 111 "      context_fetched <= context_read;" "111s/context_read;/1'b0;/" \
  $mutants/completion_negative.sv || failed=$((failed + 1))
run slice_20_negative FAIL "abc pdr" off tests/formal/completion_miter.sv $mutants/completion_negative.sv \
  $pkg $completion -- --differ context_fetched --when first_word=word_valid --when last_word=word_valid

# Negative: a reset sets failed of tag 20 and the context write keeps it
mutate $completion 142 "        failed[t]   <= 1'b0;" "142s/1'b0/1'(t == 20)/" \
  $mutants/completion_negative_failed.sv || failed=$((failed + 1))
run slice_failed_negative FAIL "abc pdr" off tests/formal/completion_miter.sv $mutants/completion_negative_failed.sv \
  $pkg $completion -- "--when=failed[20]=@cleared [20]"

# ============================================================================
# Slice, readout queue
# ============================================================================

readout=rtl/sl_readout.sv
probe=tests/formal/readout_probe.sv
readout_rtl=($pkg rtl/sl_piece.sv $completion $readout $probe)

# The probe brings out the queue state for the induction. Its copy wraps the
# mutated unit.
sed -e "s/^module readout_probe\b/module readout_probe_mutant/" \
  -e "s/^  sl_readout u_readout/  sl_readout_mutant u_readout/" $probe > $mutants/readout_probe_mutant.sv
if ! grep -q "^  sl_readout_mutant u_readout" $mutants/readout_probe_mutant.sv; then
  echo "FAIL $mutants/readout_probe_mutant.sv: $probe no longer instantiates sl_readout"
  failed=$((failed + 1))
fi

readout_pairs=(--when u_readout.fetch_replay=u_readout.fetch_valid
  --when u_readout.sp_ret_data=u_readout.sp_ret_valid)
for entry in 0 1 2 3 4 5 6 7; do
  readout_pairs+=(--differ "u_readout.entry_replay[$entry]")
done

# Edit that an earlier draw of the slice left alive (its mutant 103): every
# cycle without a readout push marks the tail entry as a replay. The queue
# never fills, because the hub keeps at most 8 return
# words outstanding in a slice and a media word takes at most every other
# cycle, so the tail entry is never live. The mark still reaches fetch_replay
# and sp_ret_data while sp_ret_valid is low, so sp_ret_data is compared only
# while sp_ret_valid is high. The word limit is an assumption on the hub.
mutate $readout 87 "    end else if (push_replay) begin" \
  "87s/ if (push_replay)//;88s/\$/\\n      if (push_replay) begin/;89,90s/^/  /;90s/\$/\\n      end/" \
  $mutants/readout_103.sv || failed=$((failed + 1))
run slice_readout_tail PASS "smtbmc yices" off tests/formal/readout_miter.sv \
  "$mutants/readout_103.sv $mutants/readout_probe_mutant.sv" "${readout_rtl[@]}" -- "${readout_pairs[@]}"

# Negative: an idle cycle marks the head entry, so a stalled readout is sent
# as a replay read. PDR, because the counterexample lies past the 512-cycle
# reset and so beyond the induction depth.
mutate $readout 91 "    end" "91s/\$/ else begin\\n      entry_replay[queue_head]  <= 1'b1;\\n    end/" \
  $mutants/readout_negative.sv || failed=$((failed + 1))
run slice_readout_tail_negative FAIL "abc pdr" off tests/formal/readout_miter.sv \
  "$mutants/readout_negative.sv $mutants/readout_probe_mutant.sv" "${readout_rtl[@]}" -- "${readout_pairs[@]}"

# ============================================================================
# Top, response packer
# ============================================================================

packer=rtl/cf_packer.sv
ecrc=rtl/cf_ecrc_gen.sv

# Records follow their valid bit: the current response, the assembled beat,
# the skid register and the port register. next_valid must match outside a
# reset.
packer_pairs=(--when next_valid=@rst_n --when fab_rsp_data=fab_rsp_valid
  --when out_tag=fab_rsp_valid --when free_tag=free_valid)
for register in cur_first cur_header cur_header_beat cur_remaining cur_tag cur_word \
    high_select0 high_select1 low_from_header low_select; do
  packer_pairs+=(--when "$register=cur_valid")
done
for register in beat_ecrc_high beat_ecrc_low beat_first beat_free beat_high beat_last_q \
    beat_low beat_tag; do
  packer_pairs+=(--when "$register=beat_valid")
done
for register in skid_data skid_free skid_last skid_tag; do
  packer_pairs+=(--when "$register=skid_valid")
done

# Top mutant 5: next_valid loses its reset. Within two reset cycles the
# stale record is taken and next_valid clears, but the record can reach the
# current-response registers, so fab_rsp_data is compared only while
# fab_rsp_valid is high (Crowfoot-RSP Interface, Section 1).
mutate $packer 159 "    if (!rst_n) begin" "159s/!rst_n/!1'b1/" \
  $mutants/packer_5.sv || failed=$((failed + 1))
run top_5 PASS "abc pdr" off tests/formal/packer_miter.sv $mutants/packer_5.sv \
  $pkg $ecrc $packer -- "${packer_pairs[@]}"

# Negative: every beat marked last
mutate $packer 346 "        fab_rsp_last  <= beat_push && beat_last_q;" "346s/beat_push \&\& beat_last_q/beat_push/" \
  $mutants/packer_negative.sv || failed=$((failed + 1))
run top_5_negative FAIL "abc pdr" off tests/formal/packer_miter.sv $mutants/packer_negative.sv \
  $pkg $ecrc $packer -- "${packer_pairs[@]}"

# ============================================================================
# Top, ring register path
# ============================================================================

ring_rtl=(rtl/cf_reset_sync.sv rtl/cf_sync.sv rtl/cf_ring_node.sv rtl/cf_ring_cdc.sv
  rtl/cf_regs.sv rtl/cf_key_table.sv)
cdc=rtl/cf_ring_cdc.sv
regs=rtl/cf_regs.sv
ring_miter="tests/formal/ring_path.sv tests/formal/ring_miter.sv"
rename $cdc $mutants/ring_cdc_unchanged.sv
rename $regs $mutants/regs_unchanged.sv

# Top mutant 29 of release 1.0's draw, which the repaired RTL's draw does
# not leave: regs_rst_n_q stuck at 1. Its only load is the reset of
# cf_regs, so the copy of cf_regs without reset is the same mutant. done_valid
# is compared once the first resets have acted.
mutate $regs 70 "    if (!rst_n) begin" "70s/!rst_n/!1'b1/" \
  $mutants/regs_29.sv || failed=$((failed + 1))
run top_29 PASS "abc pdr" on "$ring_miter" "$mutants/regs_29.sv $mutants/ring_cdc_unchanged.sv" \
  "${ring_rtl[@]}" -- --when g_gate.u_regs.done_valid_q=@checking

# Negative: register reads never complete, so the frame is not returned
mutate $regs 73 "      done_valid_q <= access_valid;" "73s/access_valid;/1'b0;/" \
  $mutants/regs_negative.sv || failed=$((failed + 1))
run top_29_negative FAIL "abc pdr" on "$ring_miter" "$mutants/regs_negative.sv $mutants/ring_cdc_unchanged.sv" \
  "${ring_rtl[@]}" -- --when g_gate.u_regs.done_valid_q=@checking

# Top mutant 8: held_addr_q loads in every ring cycle without a request and
# holds in the request cycle. Its copy in the core domain is compared while
# access_valid is high.
mutate $cdc 63 "      held_addr_q  <= req_addr;" \
  "63d;66a\\\n\n  always_ff @(posedge clk_ring) begin\n    if (!req_valid) begin\n      held_addr_q  <= req_addr;\n    end\n  end" \
  $mutants/ring_cdc_8.sv || failed=$((failed + 1))
run top_8 PASS "abc pdr" on "$ring_miter" "$mutants/ring_cdc_8.sv $mutants/regs_unchanged.sv" \
  "${ring_rtl[@]}" -- --differ g_gate.u_ring_cdc.held_addr_q \
  --when g_gate.u_ring_cdc.access_addr_q=g_gate.u_ring_cdc.access_valid_q

# Negative: the held address has bit 0 inverted, so a key write lands on the
# neighbouring entry
mutate $cdc 63 "      held_addr_q  <= req_addr;" "63s/req_addr;/req_addr ^ 7'd1;/" \
  $mutants/ring_cdc_negative.sv || failed=$((failed + 1))
run top_8_negative FAIL "abc pdr" on "$ring_miter" "$mutants/ring_cdc_negative.sv $mutants/regs_unchanged.sv" \
  "${ring_rtl[@]}" -- --differ g_gate.u_ring_cdc.held_addr_q \
  --when g_gate.u_ring_cdc.access_addr_q=g_gate.u_ring_cdc.access_valid_q

# ============================================================================
# Result
# ============================================================================

wait
for name in "${order[@]}"; do
  if [ -f "$out/$name/result" ]; then
    cat "$out/$name/result"
  else
    echo "FAIL $name: no result"
  fi
done
failed=$((failed + $(cat "$out"/*/result 2>/dev/null | grep -c "^FAIL")))

if [ "$failed" -ne 0 ]; then
  echo "formal: $failed failed"
  exit 1
fi
echo "formal: all passed"
