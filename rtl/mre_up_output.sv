// The up_ output, shared by the four barrier banks and the configuration
// decoder. The right to the output is granted two cycles ahead, to at most one
// requester, and a credit is reserved with it. A bank learns of its grant
// before its update begins, so the update only reads a flop, and a bank whose
// granted update does not complete returns the credit.
module mre_up_output
  import mre_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              credit_up,
  output logic                              credit_available,

  // banks
  input  logic [SLICES-1:0]                 drain_request,
  input  logic [SLICES-1:0]                 token_request,
  output logic [SLICES-1:0]                 bank_grant,
  input  logic [SLICES-1:0]                 bank_send,
  input  logic [SLICES-1:0][COPY_WIDTH-1:0] bank_payload,

  // configuration responses
  input  logic                              response_request,
  input  logic [COPY_WIDTH-1:0]             response_payload,
  output logic                              response_taken,

  output logic                              up_valid,
  output logic [COPY_WIDTH-1:0]             up_data
);

  localparam int BANKS = SLICES;
  localparam int REQUESTERS = BANKS + 1;
  localparam int RESPONSE = BANKS;

  logic up_clk;
  logic up_enable;

  logic credit_up_q;
  logic [3:0] credit_count;
  logic reserve;
  logic refund;

  logic [REQUESTERS-1:0] high_request;
  logic [BANKS-1:0] low_request;
  logic [REQUESTERS-1:0] pick;
  logic [2:0] high_pointer;
  logic [1:0] low_pointer;
  logic [REQUESTERS-1:0] grant_q;
  logic [REQUESTERS-1:0] grant_qq;

  logic next_valid;
  logic [COPY_WIDTH-1:0] next_data;

  // coarse gate
  assign up_enable = !rst_n
                     || credit_up
                     || credit_up_q
                     || (|drain_request)
                     || (|token_request)
                     || response_request
                     || (|grant_q)
                     || (|grant_qq)
                     || up_valid;

  mre_clock_gate u_gate (
    .clk_in(clk),
    .enable(up_enable),
    .test_enable(scan_en),
    .clk_out(up_clk)
  );

  // Drains and responses come first, because an interior token asks for the
  // output in every update whether it completes or not.
  assign high_request = {response_request && !grant_q[RESPONSE] && !grant_qq[RESPONSE], drain_request};
  assign low_request = token_request;

  // The rotated position is one bit wider than the pointer, because pointer
  // 4 plus offset 4 would wrap to 0 in three bits and skip requester 3.
  always_comb begin
    logic found;
    logic [3:0] position;
    logic [2:0] high_index;
    logic [1:0] low_index;
    logic [7:0] high_padded;

    high_padded = {3'd0, high_request};
    pick = '0;
    found = 1'b0;
    for (int offset = 0; offset < REQUESTERS; offset++) begin
      position = {1'b0, high_pointer} + 4'(offset);
      high_index = (position >= 4'(REQUESTERS))
                   ? 3'(position - 4'(REQUESTERS))
                   : 3'(position);
      if (!found && high_padded[high_index]) begin
        found = 1'b1;
        pick[high_index] = 1'b1;
      end
    end
    for (int offset = 0; offset < BANKS; offset++) begin
      low_index = low_pointer + 2'(offset);
      if (!found && low_request[low_index]) begin
        found = 1'b1;
        pick[{1'b0, low_index}] = 1'b1;
      end
    end
  end

  assign credit_available = credit_count != '0;
  assign reserve = credit_available && (|pick);

  // grant two cycles ahead of the output
  always_ff @(posedge up_clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      grant_qq <= '0;
      high_pointer <= '0;
      low_pointer <= '0;
    end else begin
      grant_q <= reserve ? pick : '0;
      grant_qq <= grant_q;
      if (reserve && (|high_request)) begin
        for (int r = 0; r < REQUESTERS; r++) begin
          if (pick[r]) begin
            high_pointer <= (r == REQUESTERS - 1) ? 3'd0 : 3'(r + 1);
          end
        end
      end else if (reserve) begin
        for (int b = 0; b < BANKS; b++) begin
          if (pick[b]) begin
            low_pointer <= 2'(b + 1);
          end
        end
      end
    end
  end

  assign bank_grant = grant_q[BANKS-1:0];
  assign response_taken = grant_qq[RESPONSE];

  // credits
  assign refund = |(grant_qq[BANKS-1:0] & ~bank_send);

  always_ff @(posedge up_clk) begin
    if (!rst_n) begin
      credit_up_q <= 1'b0;
      credit_count <= 4'(UP_CREDIT_DEPTH);
    end else begin
      credit_up_q <= credit_up;
      credit_count <= credit_count + 4'(credit_up_q) + 4'(refund) - 4'(reserve);
    end
  end

  // output register
  always_comb begin
    next_valid = grant_qq[RESPONSE];
    next_data = grant_qq[RESPONSE] ? response_payload : '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_send[b]) begin
        next_valid = 1'b1;
        next_data = next_data | bank_payload[b];
      end
    end
  end

  always_ff @(posedge up_clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
    end else begin
      up_valid <= next_valid;
    end
  end

  always_ff @(posedge up_clk) begin
    if (next_valid) begin
      up_data <= next_data;
    end
  end

endmodule
