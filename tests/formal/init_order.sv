module init_order (
  input logic clk,
  input logic rst,
  input logic flush_start
);

  localparam int ROWS = 256;

  // the unit as written and the unit with its row order changed
  logic real_active;
  logic real_port_active;
  logic [7:0] real_row;
  logic real_done;
  logic real_flush_active;
  logic [7:0] real_flush_row;
  logic real_flush_busy;
  logic other_active;
  logic other_port_active;
  logic [7:0] other_row;
  logic other_done;
  logic other_flush_active;
  logic [7:0] other_flush_row;
  logic other_flush_busy;

  sru_init u_real (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .flush_start(flush_start),
    .init_active(real_active),
    .port_init_active(real_port_active),
    .init_row(real_row),
    .init_done(real_done),
    .flush_active(real_flush_active),
    .flush_row(real_flush_row),
    .flush_busy(real_flush_busy)
  );

  sru_init_other u_other (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .flush_start(flush_start),
    .init_active(other_active),
    .port_init_active(other_port_active),
    .init_row(other_row),
    .init_done(other_done),
    .flush_active(other_flush_active),
    .flush_row(other_flush_row),
    .flush_busy(other_flush_busy)
  );

  // environment
  // clk toggles at every step. rst and flush_start come from flops on clk in the block, so
  // they change only at the step of a rising edge, which samples their old values.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (rst);
    end else begin
      assume (clk != $past(clk));
      if (!(clk && !$past(clk))) begin
        assume (rst == $past(rst));
        assume (flush_start == $past(flush_start));
      end
    end
  end

  // rows written by init
  // At an edge with rst low and init_active high, every way macro and remap wipe takes a zero
  // write at init_row. Edges in reset write zeros too, and init then rewrites every row.
  reg reset_seen = 1'b0;
  reg [ROWS-1:0] real_written;
  reg [ROWS-1:0] other_written;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      real_written <= '0;
      other_written <= '0;
    end else begin
      if (real_active) real_written[real_row] <= 1'b1;
      if (other_active) other_written[other_row] <= 1'b1;
    end
  end

  // the order of the changed unit: bit 4 inverted at even steps
  function automatic [7:0] other_order(input [7:0] step);
    other_order = step ^ (step[0] ? 8'h00 : 8'h10);
  endfunction

  always @* begin
    if (reset_seen) begin
      // every output but init_row is the same in every step
      assert (other_active == real_active);
      assert (other_port_active == real_port_active);
      assert (other_done == real_done);
      assert (other_flush_active == real_flush_active);
      assert (other_flush_row == real_flush_row);
      assert (other_flush_busy == real_flush_busy);

      // no row is written twice, and every row is written before init_done
      if (!rst && real_active) assert (!real_written[real_row]);
      if (!rst && other_active) assert (!other_written[other_row]);
      if (real_done) assert (&real_written);
      if (other_done) assert (&other_written);

      // init_row is the same as soon as init ends, but for bit 4
      assert (real_active != real_done);
      if (!real_active) assert (real_row == 8'd0 && (other_row & 8'hef) == 8'd0);

      // induction strengthening
      if (real_active) begin
        assert (other_row == other_order(real_row));
        for (int i = 0; i < ROWS; i++) begin
          assert (real_written[i] == (i < real_row));
          assert (other_written[i] == real_written[other_order(8'(i))]);
        end
      end
    end
  end

endmodule
