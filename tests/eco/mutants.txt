# Mutants of the release 1.1 handshake, one line each
# name | file | text in the patched line | replacement

request_sync_reset | rtl/dpd_regs.v | .rst_n (1'b1), | .rst_n (rst_n),
command_commit_early | rtl/dpd_regs.v | (is_shadow || word == WORD_COMMAND) | (is_shadow)
clear_commit_at_sequencer | rtl/dpd_regs.v | wire clear_command = (word == WORD_COMMAND) && local_wdata[3]; | wire clear_command = 1'b0;
respond_commits_clear | rtl/dpd_regs.v | || (state == STATE_RESPOND && !clear_command) | || (state == STATE_RESPOND)
clear_commit_before_write | rtl/dpd_regs.v | || (state == STATE_CLEAR && clear_write); | || (state == STATE_CLEAR);
staging_write_refused_in_reset | rtl/dpd_regs.v | wire memory_write = is_sum && local_write && !refused_q; | wire memory_write = is_sum && local_write && !refused_q && sum_high;
memory_write_refused_in_reset | rtl/dpd_regs.v | wire refuse_reset = !rst_n && !commit_memory; | wire refuse_reset = !rst_n;
answered_request_retaken | rtl/dpd_regs.v | if (request_sync && !ack) begin | if (request_sync) begin
clear_state_left_early | rtl/dpd_regs.v | if (clear_write) begin | if (1'b1) begin
reset_answer_dropped | rtl/dpd_regs.v | end else if (commit || refuse_reset) begin | end else if (commit) begin
error_loaded_over_ack | rtl/dpd_regs.v | if (refuse_reset && request_sync && !ack) begin | if (refuse_reset && request_sync) begin
refusal_reported_okay | rtl/dpd_regs.v | error_hold <= 1'b1; | error_hold <= 1'b0;
clear_write_any_owner_cycle | rtl/wight_dpd.v | assign clear_write = (sum_owner == 2'd1) && corr_sum_ce && corr_sum_we; | assign clear_write = (sum_owner == 2'd1);
bridge_refuses_on_core_reset | rtl/dpd_apb_bridge.v | pslverr <= cross_error; | pslverr <= cross_error || !ready_sync;
bridge_refusal_dropped | rtl/dpd_apb_bridge.v | if (settle[1] && !ready_sync) begin | if (settle[1] && 1'b0) begin
core_ready_high_in_reset | rtl/dpd_regs.v | ready <= 1'b0; | ready <= 1'b1;
