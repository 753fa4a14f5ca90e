module hoc_stream_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // port, registered here
  input  logic [WIDTH-1:0] data,
  input  logic [8:0]       user,
  input  logic             valid,
  input  logic             ready,

  // beats taken and not yet used
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [8:0]       head_user,
  output logic [1:0]       held,

  // beat waiting at the port, not taken
  output logic             peek_valid,
  output logic [8:0]       peek_user
);

  logic             valid_in;
  logic             ready_in;
  logic [WIDTH-1:0] data_in;
  logic [8:0]       user_in;
  logic             capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_in <= 1'b0;
      ready_in <= 1'b0;
    end else begin
      valid_in <= valid;
      ready_in <= ready;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= data;
    user_in <= user;
  end

  assign capture = valid_in && ready_in;
  assign peek_valid = valid_in && !ready_in;
  assign peek_user = user_in;

  // two entries behind the capture register
  logic [1:0]                   count;
  logic                         read;
  logic                         write;
  logic [1:0][WIDTH+8:0]        entries;
  logic                         push;

  assign push = capture && !(pop && count == 2'd0);
  assign head_valid = count != 2'd0 || capture;
  assign held = count + 2'(capture);
  assign {head_data, head_user} = count != 2'd0 ? entries[read] : {data_in, user_in};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      read <= 1'b0;
      write <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop && count != 2'd0);
      if (push)
        write <= !write;
      if (pop && count != 2'd0)
        read <= !read;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : entry
    logic             entry_clk;
    logic [WIDTH+8:0] beat;

    hoc_clock_gate entry_gate (
      .clk       (clk),
      .enable    (reset || (push && write == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      beat <= {data_in, user_in};

    assign entries[e] = beat;
  end

endmodule
