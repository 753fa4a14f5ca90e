module hoc_tb_stream_monitor #(
  parameter string NAME = "stream",
  parameter int DATA_WIDTH = 32,
  parameter int USER_WIDTH = 9
) (
  input logic clk,
  input logic enable,
  input logic exempt,
  input logic valid,
  input logic ready,
  input logic [DATA_WIDTH-1:0] data,
  input logic [USER_WIDTH-1:0] user,
  input logic last,
  output int errors
);

  logic pending = 1'b0;
  logic [DATA_WIDTH-1:0] held_data = '0;
  logic [USER_WIDTH-1:0] held_user = '0;
  logic held_last = 1'b0;
  int reported = 0;

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    if (reported < 10) $display("%0.3f ns: ERROR %s: %s", $realtime, NAME, message);
    reported++;
  endtask

  always @(posedge clk) begin
    if (!enable) begin
      pending <= 1'b0;
    end else begin
      if ($isunknown(valid) || $isunknown(ready)) begin
        report("tvalid or tready unknown");
      end else if (valid && $isunknown({data, user, last})) begin
        report("payload unknown while tvalid is high");
      end

      // stable until taken
      if (pending && !exempt) begin
        if (valid !== 1'b1) begin
          report("tvalid dropped before the beat was taken");
        end else if (data !== held_data || user !== held_user || last !== held_last) begin
          report($sformatf("payload changed while tready was low (tdata 0x%0h -> 0x%0h, tuser 0x%0h -> 0x%0h)",
                           held_data, data, held_user, user));
        end
      end

      pending <= (valid === 1'b1) && (ready !== 1'b1);
      held_data <= data;
      held_user <= user;
      held_last <= last;
    end
  end

endmodule
