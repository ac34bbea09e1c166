module arbiter_fair (
  input logic clk,
  input logic rst
);

  // the crossbar with free inputs, and the arbiter of reverse-map bank 12 brought out
  logic [3:0] request;
  logic [1:0] priority_port;
  logic [3:0] ready;

  sru_rm_xbar u_xbar (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .fill_issue_ready(ready[0]),
    .probe_issue_ready(ready[1]),
    .evict_issue_ready(ready[2]),
    .done_issue_ready(ready[3]),
    .\gen_arbiter[12].request (request),
    .\gen_arbiter[12].priority_port (priority_port)
  );

  // a port is granted on bank 12 when it is ready and its request names the bank
  logic [3:0] granted;

  assign granted = ready & request;

  // While a port waits on the bank, each other port can be granted there at
  // most once, and only the ports between the priority pointer and the
  // waiting port can still come first. The sum below is therefore at most 3
  // in every state, waiting or not.
  for (genvar p = 0; p < 4; p++) begin : gen_port
    reg [2:0] others = 3'd0;

    always @(posedge clk) begin
      if (rst || !request[p] || granted[p]) begin
        others <= 3'd0;
      end else if (granted != 4'd0) begin
        others <= others + 3'd1;
      end
    end

    always @* begin
      assert ({1'b0, others} + {2'b00, 2'(p - priority_port)} <= 4'd3);
      assert ($countones(granted) <= 1);
    end
  end

endmodule
