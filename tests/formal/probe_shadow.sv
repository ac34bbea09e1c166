module probe_shadow (
  input logic clk,
  input logic rst,
  input logic init_active,
  input logic [7:0] init_row,
  input logic fill_issue_valid,
  input logic [91:0] fill_issue,
  input logic probe_issue_valid,
  input logic [91:0] probe_issue,
  input logic evict_issue_valid,
  input logic [40:0] evict_issue,
  input logic done_issue_valid,
  input logic [12:0] done_issue
);

  // the crossbar as written, with the wires at the edge of the changed cone brought out
  logic [3:0] port_grant;
  logic [91:0] probe_bus;
  logic [40:0] evict_bus;
  logic any_probe_valid;
  logic [15:0] any_probe_asid;
  logic any_evict_valid;
  logic [2:0] evict_sent;
  logic probe_synonym;
  logic [15:0] probe_lead_asid;
  logic [35:0] probe_lead_vpn;
  logic [58:0] real_probe_result;
  logic [59:0] real_probe_replay;
  logic [33:0] real_evict_ppn;
  logic [57:0] real_probe_request;
  logic real_probe_clk;
  logic real_evict_clk;
  logic [2:0] real_sent;
  logic [57:0] real_probe_shadow2;
  logic [57:0] real_probe_shadow3;
  logic [33:0] real_evict_shadow2;
  logic [33:0] real_evict_shadow3;
  logic real_cross;

  sru_rm_xbar u_real (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .init_active(init_active),
    .init_row(init_row),
    .fill_issue_valid(fill_issue_valid),
    .fill_issue(fill_issue),
    .probe_issue_valid(probe_issue_valid),
    .probe_issue(probe_issue),
    .evict_issue_valid(evict_issue_valid),
    .evict_issue(evict_issue),
    .done_issue_valid(done_issue_valid),
    .done_issue(done_issue),
    .probe_result(real_probe_result),
    .probe_replay(real_probe_replay),
    .evict_result_ppn(real_evict_ppn),
    .port_grant(port_grant),
    .probe_bus(probe_bus),
    .evict_bus(evict_bus),
    .any_probe_valid(any_probe_valid),
    .any_probe_asid(any_probe_asid),
    .any_evict_valid(any_evict_valid),
    .evict_sent(evict_sent),
    .probe_synonym(probe_synonym),
    .probe_lead_asid(probe_lead_asid),
    .probe_lead_vpn(probe_lead_vpn),
    .probe_request(real_probe_request),
    .\u_probe_result_gate.gated_clk (real_probe_clk),
    .\u_evict_result_gate.gated_clk (real_evict_clk),
    .probe_sent(real_sent),
    .probe_shadow2(real_probe_shadow2),
    .probe_shadow3(real_probe_shadow3),
    .evict_shadow2(real_evict_shadow2),
    .evict_shadow3(real_evict_shadow3),
    .probe_cross(real_cross)
  );

  // the cone of the mutant, fed from the same wires
  logic [58:0] other_probe_result;
  logic [59:0] other_probe_replay;
  logic [33:0] other_evict_ppn;
  logic [57:0] other_probe_request;
  logic other_probe_clk;
  logic other_evict_clk;
  logic [2:0] other_sent;
  logic [57:0] other_probe_shadow2;
  logic [57:0] other_probe_shadow3;
  logic [33:0] other_evict_shadow2;
  logic [33:0] other_evict_shadow3;
  logic other_cross;

  cone_other u_other (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .port_grant(port_grant),
    .probe_bus(probe_bus),
    .evict_bus(evict_bus),
    .any_probe_valid(any_probe_valid),
    .any_probe_asid(any_probe_asid),
    .any_evict_valid(any_evict_valid),
    .evict_sent(evict_sent),
    .probe_synonym(probe_synonym),
    .probe_lead_asid(probe_lead_asid),
    .probe_lead_vpn(probe_lead_vpn),
    .probe_result(other_probe_result),
    .probe_replay(other_probe_replay),
    .evict_result_ppn(other_evict_ppn),
    .probe_request(other_probe_request),
    .\u_probe_result_gate.gated_clk (other_probe_clk),
    .\u_evict_result_gate.gated_clk (other_evict_clk),
    .probe_sent(other_sent),
    .probe_shadow2(other_probe_shadow2),
    .probe_shadow3(other_probe_shadow3),
    .evict_shadow2(other_evict_shadow2),
    .evict_shadow3(other_evict_shadow3),
    .probe_cross(other_cross)
  );

  // environment
  // Both designs start in the same state, with clk low, so that the clock gate latches are
  // open. clk toggles at every step, and the inputs come from flops on clk, so they change
  // only at the step of a rising edge.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (other_sent == real_sent);
      assume (other_probe_shadow2 == real_probe_shadow2);
      assume (other_probe_shadow3 == real_probe_shadow3);
      assume (other_evict_shadow2 == real_evict_shadow2);
      assume (other_evict_shadow3 == real_evict_shadow3);
      assume (other_cross == real_cross);
      assume (other_probe_request == real_probe_request);
      assume (other_evict_ppn == real_evict_ppn);
      assume (!clk);
    end else begin
      assume (clk != $past(clk));
      if (!(clk && !$past(clk))) begin
        assume (rst == $past(rst));
        assume (init_active == $past(init_active));
        assume (init_row == $past(init_row));
        assume (fill_issue_valid == $past(fill_issue_valid));
        assume (fill_issue == $past(fill_issue));
        assume (probe_issue_valid == $past(probe_issue_valid));
        assume (probe_issue == $past(probe_issue));
        assume (evict_issue_valid == $past(evict_issue_valid));
        assume (evict_issue == $past(evict_issue));
        assume (done_issue_valid == $past(done_issue_valid));
        assume (done_issue == $past(done_issue));
      end
    end
  end

  // every output bit that the cone drives is the same in every step
  // The cone drives the leading page of the probe answer and the replay kind. The other fields
  // of these outputs come from outside it, and probe_request carries the line.
  always @* begin
    assert (other_probe_result[57:6] == real_probe_result[57:6]);
    assert (other_probe_replay[59:58] == real_probe_replay[59:58]);
    assert (other_evict_ppn == real_evict_ppn);
    assert (other_probe_request == real_probe_request);
    assert (other_probe_clk == real_probe_clk);
    assert (other_evict_clk == real_evict_clk);
  end

endmodule
