module bank_fresh;

  // registers of both copies in the miter, the bank as written (gold) and mutant 28 (gate)
  logic [3:0] gold_s2_op;
  logic [3:0] gate_s2_op;
  logic [7:0] gold_s2_row;
  logic [7:0] gate_s2_row;
  logic [33:0] gold_s2_ppn;
  logic [33:0] gate_s2_ppn;
  logic [15:0] gold_s2_asid;
  logic [15:0] gate_s2_asid;
  logic [35:0] gold_s2_vpn;
  logic [35:0] gate_s2_vpn;
  logic [6:0] gold_s2_lines;
  logic [6:0] gate_s2_lines;
  logic gold_s2_lines_zero;
  logic gate_s2_lines_zero;
  logic gold_s2_done_way;
  logic gate_s2_done_way;
  logic [1:0] gold_buffer_count;
  logic [1:0] gate_buffer_count;
  logic gold_buffer_head;
  logic gate_buffer_head;
  logic [3:0] gold_drain_head;
  logic [3:0] gate_drain_head;
  logic [3:0] gold_result_op;
  logic [3:0] gate_result_op;
  logic [7:0] gold_slot0_row;
  logic [7:0] gate_slot0_row;
  logic [7:0] gold_slot1_row;
  logic [7:0] gate_slot1_row;
  logic gold_s2_gate;
  logic gate_s2_gate;
  logic gold_slot0_gate;
  logic gate_slot0_gate;
  logic gold_slot1_gate;
  logic gate_slot1_gate;
  logic gold_result_gate;
  logic gate_result_gate;
  logic gold_slot0_way;
  logic gate_slot0_way;
  logic [95:0] gold_slot0_data;
  logic [95:0] gate_slot0_data;
  logic gold_slot0_clear;
  logic gate_slot0_clear;
  logic gold_slot1_way;
  logic gate_slot1_way;
  logic [95:0] gold_slot1_data;
  logic [95:0] gate_slot1_data;
  logic gold_slot1_clear;
  logic gate_slot1_clear;
  logic [41:0] gold_source;
  logic [41:0] gate_source;
  logic gold_result_flag;
  logic gate_result_flag;
  logic [33:0] gold_result_ppn;
  logic [33:0] gate_result_ppn;
  logic [15:0] gold_result_asid;
  logic [15:0] gate_result_asid;
  logic [35:0] gold_result_vpn;
  logic [35:0] gate_result_vpn;
  logic [7:0] gold_result_row;
  logic [7:0] gate_result_row;
  logic gold_result_way;
  logic gate_result_way;
  logic gold_result_error;
  logic gate_result_error;
  logic gold_result_sweep;
  logic gate_result_sweep;

  logic clk;
  logic rst;
  logic init_active;
  logic [3:0] grant;

  miter u_miter (
    .in_clk(clk),
    .in_rst(rst),
    .in_scan_en(1'b0),
    .in_init_active(init_active),
    .in_grant(grant),
    .\gold.s2_op (gold_s2_op),
    .\gate.s2_op (gate_s2_op),
    .\gold.s2_row (gold_s2_row),
    .\gate.s2_row (gate_s2_row),
    .\gold.s2_ppn (gold_s2_ppn),
    .\gate.s2_ppn (gate_s2_ppn),
    .\gold.s2_asid (gold_s2_asid),
    .\gate.s2_asid (gate_s2_asid),
    .\gold.s2_vpn (gold_s2_vpn),
    .\gate.s2_vpn (gate_s2_vpn),
    .\gold.s2_lines (gold_s2_lines),
    .\gate.s2_lines (gate_s2_lines),
    .\gold.s2_lines_zero (gold_s2_lines_zero),
    .\gate.s2_lines_zero (gate_s2_lines_zero),
    .\gold.s2_done_way (gold_s2_done_way),
    .\gate.s2_done_way (gate_s2_done_way),
    .\gold.buffer_count (gold_buffer_count),
    .\gate.buffer_count (gate_buffer_count),
    .\gold.buffer_head (gold_buffer_head),
    .\gate.buffer_head (gate_buffer_head),
    .\gold.drain_head (gold_drain_head),
    .\gate.drain_head (gate_drain_head),
    .\gold.result_op (gold_result_op),
    .\gate.result_op (gate_result_op),
    .\gold.gen_slot[0].row (gold_slot0_row),
    .\gate.gen_slot[0].row (gate_slot0_row),
    .\gold.gen_slot[1].row (gold_slot1_row),
    .\gate.gen_slot[1].row (gate_slot1_row),
    .\gold.u_s2_gate.u_icg.latched (gold_s2_gate),
    .\gate.u_s2_gate.u_icg.latched (gate_s2_gate),
    .\gold.gen_slot[0].u_slot_gate.u_icg.latched (gold_slot0_gate),
    .\gate.gen_slot[0].u_slot_gate.u_icg.latched (gate_slot0_gate),
    .\gold.gen_slot[1].u_slot_gate.u_icg.latched (gold_slot1_gate),
    .\gate.gen_slot[1].u_slot_gate.u_icg.latched (gate_slot1_gate),
    .\gold.u_result_gate.u_icg.latched (gold_result_gate),
    .\gate.u_result_gate.u_icg.latched (gate_result_gate),
    .\gold.gen_slot[0].way (gold_slot0_way),
    .\gate.gen_slot[0].way (gate_slot0_way),
    .\gold.gen_slot[0].data (gold_slot0_data),
    .\gate.gen_slot[0].data (gate_slot0_data),
    .\gold.gen_slot[0].clear (gold_slot0_clear),
    .\gate.gen_slot[0].clear (gate_slot0_clear),
    .\gold.gen_slot[1].way (gold_slot1_way),
    .\gate.gen_slot[1].way (gate_slot1_way),
    .\gold.gen_slot[1].data (gold_slot1_data),
    .\gate.gen_slot[1].data (gate_slot1_data),
    .\gold.gen_slot[1].clear (gold_slot1_clear),
    .\gate.gen_slot[1].clear (gate_slot1_clear),
    .\gold.source (gold_source),
    .\gate.source (gate_source),
    .\gold.result_flag (gold_result_flag),
    .\gate.result_flag (gate_result_flag),
    .\gold.result_ppn (gold_result_ppn),
    .\gate.result_ppn (gate_result_ppn),
    .\gold.result_asid (gold_result_asid),
    .\gate.result_asid (gate_result_asid),
    .\gold.result_vpn (gold_result_vpn),
    .\gate.result_vpn (gate_result_vpn),
    .\gold.result_row (gold_result_row),
    .\gate.result_row (gate_result_row),
    .\gold.result_way (gold_result_way),
    .\gate.result_way (gate_result_way),
    .\gold.result_error (gold_result_error),
    .\gate.result_error (gate_result_error),
    .\gold.result_sweep (gold_result_sweep),
    .\gate.result_sweep (gate_result_sweep)
  );

  // both copies start in the same state
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!clk);
      assume (gate_buffer_count == gold_buffer_count);
      assume (gate_buffer_head == gold_buffer_head);
      assume (gate_drain_head == gold_drain_head);
      assume (gate_result_asid == gold_result_asid);
      assume (gate_result_error == gold_result_error);
      assume (gate_result_flag == gold_result_flag);
      assume (gate_result_gate == gold_result_gate);
      assume (gate_result_op == gold_result_op);
      assume (gate_result_ppn == gold_result_ppn);
      assume (gate_result_row == gold_result_row);
      assume (gate_result_sweep == gold_result_sweep);
      assume (gate_result_vpn == gold_result_vpn);
      assume (gate_result_way == gold_result_way);
      assume (gate_s2_asid == gold_s2_asid);
      assume (gate_s2_done_way == gold_s2_done_way);
      assume (gate_s2_gate == gold_s2_gate);
      assume (gate_s2_lines == gold_s2_lines);
      assume (gate_s2_lines_zero == gold_s2_lines_zero);
      assume (gate_s2_op == gold_s2_op);
      assume (gate_s2_ppn == gold_s2_ppn);
      assume (gate_s2_row == gold_s2_row);
      assume (gate_s2_vpn == gold_s2_vpn);
      assume (gate_slot0_clear == gold_slot0_clear);
      assume (gate_slot0_data == gold_slot0_data);
      assume (gate_slot0_gate == gold_slot0_gate);
      assume (gate_slot0_row == gold_slot0_row);
      assume (gate_slot0_way == gold_slot0_way);
      assume (gate_slot1_clear == gold_slot1_clear);
      assume (gate_slot1_data == gold_slot1_data);
      assume (gate_slot1_gate == gold_slot1_gate);
      assume (gate_slot1_row == gold_slot1_row);
      assume (gate_slot1_way == gold_slot1_way);
      assume (gate_source == gold_source);
    end
  end

  // Registers that the mutant cannot reach are equal in every step. Data that it can reach
  // are equal wherever the bank can use them: a slot while the count holds it, the bypass
  // selects while stage 2 holds an operation, and the result while the result is valid.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // The crossbar grants only with write buffer credit, which the bank states as its
  // tail_free assertion. Without it the buffer count wraps.
  always @* begin
    assume (!(gold_s2_op != 4'd0 && gold_buffer_count == 2'd2 && (init_active || grant != 4'd0)));
  end

  // before the first reset the mutant has not acted, so both copies are alike
  always @* if (!reset_seen) begin
    assert (gate_buffer_count == gold_buffer_count);
    assert (gate_buffer_head == gold_buffer_head);
    assert (gate_drain_head == gold_drain_head);
    assert (gate_result_asid == gold_result_asid);
    assert (gate_result_error == gold_result_error);
    assert (gate_result_flag == gold_result_flag);
    assert (gate_result_gate == gold_result_gate);
    assert (gate_result_op == gold_result_op);
    assert (gate_result_ppn == gold_result_ppn);
    assert (gate_result_row == gold_result_row);
    assert (gate_result_sweep == gold_result_sweep);
    assert (gate_result_vpn == gold_result_vpn);
    assert (gate_result_way == gold_result_way);
    assert (gate_s2_asid == gold_s2_asid);
    assert (gate_s2_done_way == gold_s2_done_way);
    assert (gate_s2_gate == gold_s2_gate);
    assert (gate_s2_lines == gold_s2_lines);
    assert (gate_s2_lines_zero == gold_s2_lines_zero);
    assert (gate_s2_op == gold_s2_op);
    assert (gate_s2_ppn == gold_s2_ppn);
    assert (gate_s2_row == gold_s2_row);
    assert (gate_s2_vpn == gold_s2_vpn);
    assert (gate_slot0_clear == gold_slot0_clear);
    assert (gate_slot0_data == gold_slot0_data);
    assert (gate_slot0_gate == gold_slot0_gate);
    assert (gate_slot0_row == gold_slot0_row);
    assert (gate_slot0_way == gold_slot0_way);
    assert (gate_slot1_clear == gold_slot1_clear);
    assert (gate_slot1_data == gold_slot1_data);
    assert (gate_slot1_gate == gold_slot1_gate);
    assert (gate_slot1_row == gold_slot1_row);
    assert (gate_slot1_way == gold_slot1_way);
    assert (gate_source == gold_source);
  end

  always @* if (reset_seen) begin
    assert (gate_s2_op == gold_s2_op);
    assert (gate_s2_row == gold_s2_row);
    assert (gate_s2_ppn == gold_s2_ppn);
    assert (gate_s2_asid == gold_s2_asid);
    assert (gate_s2_vpn == gold_s2_vpn);
    assert (gate_s2_lines == gold_s2_lines);
    assert (gate_s2_lines_zero == gold_s2_lines_zero);
    assert (gate_s2_done_way == gold_s2_done_way);
    assert (gate_buffer_count == gold_buffer_count);
    assert (gate_buffer_head == gold_buffer_head);
    assert (gate_drain_head == gold_drain_head);
    assert (gate_result_op == gold_result_op);
    assert (gate_slot0_row == gold_slot0_row);
    assert (gate_slot1_row == gold_slot1_row);
    assert (gate_s2_gate == gold_s2_gate);
    assert (gate_slot0_gate == gold_slot0_gate);
    assert (gate_slot1_gate == gold_slot1_gate);
    assert (gate_result_gate == gold_result_gate);
    assert (gold_drain_head == {4{gold_buffer_head}});
    assert (gold_buffer_count != 2'd3);
    if (gold_buffer_count != 2'd0 && !gold_buffer_head || gold_buffer_count >= 2'd2) begin
      assert (gate_slot0_way == gold_slot0_way);
      assert (gate_slot0_data == gold_slot0_data);
      assert (gate_slot0_clear == gold_slot0_clear);
    end
    if (gold_buffer_count != 2'd0 && gold_buffer_head || gold_buffer_count >= 2'd2) begin
      assert (gate_slot1_way == gold_slot1_way);
      assert (gate_slot1_data == gold_slot1_data);
      assert (gate_slot1_clear == gold_slot1_clear);
    end
    if (gold_s2_op != 4'd0) begin
      assert (gate_source == gold_source);
      for (int select = 0; select < 14; select++) begin
        if (gold_source[3 * select]) assert (gold_buffer_count != 2'd0 && !gold_buffer_head || gold_buffer_count >= 2'd2);
        if (gold_source[3 * select + 1]) assert (gold_buffer_count != 2'd0 && gold_buffer_head || gold_buffer_count >= 2'd2);
      end
    end
    if (gold_result_op != 4'd0) begin
      assert (gate_result_flag == gold_result_flag);
      assert (gate_result_ppn == gold_result_ppn);
      assert (gate_result_asid == gold_result_asid);
      assert (gate_result_vpn == gold_result_vpn);
      assert (gate_result_row == gold_result_row);
      assert (gate_result_way == gold_result_way);
      assert (gate_result_error == gold_result_error);
      assert (gate_result_sweep == gold_result_sweep);
    end
  end

endmodule
