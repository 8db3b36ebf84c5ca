#!/bin/sh
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${OUT:-$root/build/engine/mutants}
missed=0

# plant NAME FILE FROM TO [FROM TO ...] replaces the first match of each pair
plant() {
    name=$1 file=$2
    shift 2
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    cp "$root"/rtl/engine/*.v "$work/$name/"
    python3 - "$work/$name/$file" "$@" <<'PY' || { echo "MUTANT $name: line not found"; exit 1; }
import sys
path, pairs = sys.argv[1], sys.argv[2:]
text = open(path).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if old not in text:
        sys.exit(1)
    text = text.replace(old, new, 1)
open(path, "w").write(text)
PY
    # A mutant stopped by lint or the build is not counted as caught.
    if OUT="$work/$name.out" "$here/run_tests.sh" "$work/$name" > "$work/$name.log" 2>&1; then
        echo "MISSED $name"
        missed=1
    elif grep -q "^FAIL " "$work/$name.log"; then
        echo "CAUGHT $name"
    else
        echo "NO VERDICT $name (see $work/$name.log)"
        missed=1
    fi
}

plant round_half_down engine_core.v \
    "twice_re = {acc_re, 1'b0};" "twice_re = {acc_re, 1'b0} - 49'd1;"
plant no_d_bypass engine_core.v \
    "hit_b1         <= d_we10 &&" "hit_b1         <= 1'b0 && d_we10 &&"
plant no_clear_bypass engine_array.v \
    "(asm_q && asm_addr_q == pinj_addr)" "(1'b0 && asm_addr_q == pinj_addr)"
plant conj_sign engine_core.v \
    "conj4 ? p_ir4 - p_ri4 : p_ir4 + p_ri4" "conj4 ? p_ri4 - p_ir4 : p_ir4 + p_ri4"
plant no_p_hold engine_array.v \
    "wire        head_collide = issue_core &&" "wire        head_collide = 1'b0 && issue_core &&" \
    "wire        req_collide  = issue_core &&" "wire        req_collide  = 1'b0 && issue_core &&"
plant load_ignores_neg engine_core.v \
    "acc_sub5   <= neg4;" "acc_sub5   <= neg4 && product4;"
plant load_neg_no_carry engine_core.v \
    "(addend_re5 ^ {48{acc_sub5}}) + {47'd0, acc_sub5}" "(addend_re5 ^ {48{acc_sub5}})"
plant stz_ignores_flag engine_core.v \
    "pole_word[pole2[4:0]]" "(pole_word[pole2[4:0]] || 1'b1)"
plant stz_wrong_pole engine_core.v \
    "pole2  = pb2[23:18];" "pole2  = pb2[24:19];"
plant stz_flag_late engine_array.v \
    "reg  [31:0] pole_word0, pole_word1, pole_word2;" "reg  [31:0] pole_word0, pole_word1, pole_word2;
    reg  [31:0] pole_late;
    always @(posedge clk) pole_late <= pole_zero;" \
    "pole_word0 <= pole_zero;" "pole_word0 <= pole_late;"
plant stz_flag_after_issue engine_array.v \
    "pole_word1 <= pole_word0;" "pole_word1 <= pole_zero | (pole_word0 & 32'd0);"
plant stz_ignores_bit5 engine_core.v \
    "clear2 = !pole2[5] && " "clear2 = (!pole2[5] || 1'b1) && "
plant stz_pole_from_a engine_core.v \
    "pole2  = pb2[23:18];" "pole2  = pa2[23:18];"
plant stz_no_p_hold engine_array.v \
    "wire        head_collide = issue_core &&" "wire        head_collide = issue_exec &&" \
    "wire        req_collide  = issue_core &&" "wire        req_collide  = issue_exec &&"
plant stz_no_write engine_core.v \
    "(op9 == OP_STD || op9 == OP_STZ)" "(op9 == OP_STD)"
plant stz_keeps_word engine_core.v \
    "                word_re9 <= 36'd0;" "                word_re9 <= sat36(round_re8);"
plant at_end_early engine_array.v \
    "assign at_end = done;" "assign at_end = done || issue_end;"
plant at_end_drops_at_tick engine_array.v \
    "assign at_end = done;" "assign at_end = done && !step_tick;"
plant v_port_unmapped engine_core.v \
    ".raddr(node_b0[6:1]), .q(vb_q));" ".raddr(b0[6:1]), .q(vb_q));"
plant inj_port_unmapped engine_core.v \
    "dst1           <= op0 == OP_INJ ? {1'b0, node_a0 == NO_NODE, node_a0} : dst0;" \
    "dst1           <= dst0;"
plant unmapped_v_not_zero engine_core.v \
    "asel1          <= asel0 == 2'd2 && node_a0 == NO_NODE ? 2'd3 : asel0;" \
    "asel1          <= asel0;"
plant unmapped_inj_kept engine_core.v \
    "wire       inj_drop     = port_inj_write && inj_node10[7];" \
    "wire       inj_drop     = port_inj_write && inj_node10[7] && 1'b0;"
plant map_aliases_control engine_array.v \
    "req_area == AREA_CONTROL && req_offset[9:2] == 8'd0 &&" \
    "req_area == AREA_CONTROL && (1'b1 || req_offset[9:2] == 8'd0) &&"
plant reset_keeps_stage1 engine_core.v \
    "            valid1 <= 1'b0;" "            valid1 <= 1'b1;"
plant armed_while_waiting engine_array.v \
    "wire        arm_now   = step_tick ? run && !step_wait : armed;" \
    "wire        arm_now   = step_tick ? run && (!step_wait || run) : armed;"
plant overlap_takes_fields engine_array.v \
    "        if (reg_req && !req_pending) begin" "        if (reg_req) begin"
plant overlap_acknowledged engine_array.v \
    "            reg_ack   <= 1'b0;" "            reg_ack   <= reg_req && req_pending;"
plant start_read_live engine_array.v \
    ": armed && &start_match);" \
    ": armed && step_cycle == engine_start - 11'd3 && (&start_match || 1'b1));"
plant start_taken_after_tick engine_array.v \
    "        if (step_tick)
            start_cycle" "        if (step_cycle == 11'd1)
            start_cycle"
plant start_at_tick_ignored engine_array.v \
    "run && !step_wait && start_at_tick" "run && !step_wait && start_at_tick && 1'b0"
plant stopped_scheduler_restarts engine_array.v \
    "start_at_tick ? 11'h7FF : engine_start - 11'd3" "engine_start - 11'd3"
plant park_head_b_only engine_array.v \
    "issue_word[57:49] == park_first[44:36] ||" "1'b0 ||"
plant park_ahead_of_queue engine_array.v \
    "wire        land_request = !parked && p_write_last" "wire        land_request = p_write_last"
plant park_stale_head engine_array.v \
    "!parked || park_single ? req_park" "!parked || (park_single && 1'b0) ? req_park"
plant park_full_ignored engine_array.v \
    "wire        take_p_write = p_write_last && !park_full;" \
    "wire        take_p_write = p_write_last && (!park_full || 1'b1);"
exit $missed
