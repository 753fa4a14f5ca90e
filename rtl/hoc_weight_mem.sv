module hoc_weight_mem (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // weight and parameter loads
  input  logic        read,
  input  logic [9:0]  read_address,
  input  logic        read_high,

  // sigmoid table
  input  logic        table_read,
  input  logic [9:0]  table_address,

  output logic [63:0] weight_word,

  // window transfer
  input  logic        enable,
  input  logic        core_busy,
  input  logic        window_req,
  input  logic        window_write,
  input  logic [9:0]  window_addr,
  input  logic [63:0] window_wdata,
  output logic        window_ack,
  output logic [63:0] window_rdata,
  output logic        window_error
);

  localparam int BANKS = 3;

  typedef enum logic [2:0] {
    WINDOW_IDLE,
    WINDOW_ISSUE,
    WINDOW_WAIT,
    WINDOW_CAPTURE,
    WINDOW_DONE
  } window_state_t;

  window_state_t window_state;

  // window request
  logic        window_take;
  logic        window_refused;
  logic        window_clock;
  logic        operation_write;
  logic [9:0]  operation_address;
  logic [63:0] operation_data;

  assign window_take = window_state == WINDOW_IDLE && window_req && !window_ack;
  assign window_refused = enable || core_busy || window_addr >= 10'd768;

  hoc_clock_gate window_gate (
    .clk       (clk),
    .enable    (reset | window_take),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    operation_write <= window_write;
    operation_address <= window_addr;
    operation_data <= window_wdata;
  end

  // bank ports
  logic        window_port;
  logic [9:0]  port_address;
  logic [63:0] bank_data [4];

  assign window_port = window_state == WINDOW_ISSUE;

  always_comb begin
    if (read) begin
      port_address = read_address;
    end else if (table_read) begin
      port_address = table_address;
    end else begin
      port_address = operation_address;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic here;

    assign here = (read || table_read || window_port) && port_address[9:8] == 2'(b);

    hoc_sram_256x64 memory (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (here),
      .write_enable (window_port && operation_write && !read && !table_read),
      .address      (port_address[7:0]),
      .write_data   (operation_data),
      .read_data    (bank_data[b])
    );
  end

  assign bank_data[3] = '0;

  // output word, registered after the bank mux
  logic [1:0]  bank_delayed;
  logic        high_delayed;
  logic [63:0] bank_word;

  always_ff @(posedge clk) begin
    bank_delayed <= port_address[9:8];
    high_delayed <= read && read_high;
  end

  assign bank_word = bank_data[bank_delayed];

  always_ff @(posedge clk) begin
    weight_word <= high_delayed ? {32'd0, bank_word[63:32]} : bank_word;
  end

  // window transfer
  logic window_result;
  logic result_clock;

  assign window_result = (window_take && window_refused) || window_state == WINDOW_CAPTURE;

  hoc_clock_gate result_gate (
    .clk       (clk),
    .enable    (reset | window_result),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    window_rdata <= window_state == WINDOW_CAPTURE ? weight_word : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_state <= WINDOW_IDLE;
      window_ack <= 1'b0;
      window_error <= 1'b0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (window_take) begin
            if (window_refused) begin
              window_error <= 1'b1;
              window_ack <= 1'b1;
              window_state <= WINDOW_DONE;
            end else begin
              window_state <= WINDOW_ISSUE;
            end
          end
        end
        WINDOW_ISSUE: begin
          if (operation_write) begin
            window_error <= 1'b0;
            window_ack <= 1'b1;
            window_state <= WINDOW_DONE;
          end else begin
            window_state <= WINDOW_WAIT;
          end
        end
        WINDOW_WAIT: begin
          window_state <= WINDOW_CAPTURE;
        end
        WINDOW_CAPTURE: begin
          window_error <= 1'b0;
          window_ack <= 1'b1;
          window_state <= WINDOW_DONE;
        end
        default: begin
          if (!window_req) begin
            window_ack <= 1'b0;
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

endmodule
