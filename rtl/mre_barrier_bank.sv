// One barrier bank: the arrival records and child maps of the barriers whose
// index ends in this bank's number. One operation per cycle is picked (reset
// sweep, configuration access, owed drain, then tokens), reads its record,
// is updated in a single cycle and written back from the update register.
// Completions that cannot leave at once are kept as owed records and drained
// later, so the bank never stalls.
module mre_barrier_bank
  import mre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic                  sweep_done,

  // tokens and releases from the switch
  input  logic                  token_valid,
  input  logic [TOK_WIDTH-1:0]  token,
  input  logic [2:0]            token_arrivals,
  output logic                  token_ready,

  // configuration
  input  logic                  op_valid,
  input  logic [3:0]            op,
  input  logic [9:0]            op_index,
  input  logic                  op_word,
  input  logic [63:0]           op_data,
  output logic                  op_done,
  output logic [31:0]           op_rdata,
  output logic [15:0]           error_count,

  // up_ output
  input  logic                  up_credit_available,
  output logic                  drain_request,
  output logic                  token_request,
  input  logic                  up_grant,
  output logic                  up_send,
  output logic [COPY_WIDTH-1:0] up_payload,

  // rel_ channel to the slice of the same number
  output logic                  rel_valid,
  output logic [REL_WIDTH-1:0]  rel_data,
  input  logic                  rel_credit
);

  localparam int RECORDS = 256;
  localparam logic [31:0] SWEEP_FIELDS = 32'hc000_007f;

  typedef enum logic [2:0] {
    DO_TOKEN,
    DO_RELEASE,
    DO_RECORD_READ,
    DO_RECORD_WRITE,
    DO_CHILD_READ,
    DO_CHILD_WRITE,
    DO_DRAIN,
    DO_SWEEP
  } action_t;

  typedef struct packed {
    logic       is_release;
    logic [9:0] index;
    logic [8:0] group;
    logic [5:0] epoch;
    logic [1:0] role;
    logic [5:0] parent;
  } token_t;

  typedef struct packed {
    logic [1:0] state;
    logic [5:0] epoch;
    logic       reserved;
    logic [8:0] group;
    logic [6:0] expected;
    logic [6:0] count;
  } record_t;

  // record_id is {half, word}, that is index[9:2]
  typedef struct packed {
    logic       valid;
    action_t    action;
    logic [7:0] record_id;
    logic [8:0] group;
    logic [5:0] epoch;
    logic       root;
    logic [5:0] parent;
    logic [2:0] arrivals;
    logic       drain_up;
    logic       word;
  } operation_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] record_id;
    logic       write;
    logic       sweep;
    record_t    record;
    logic       send_up;
    logic       send_release;
    logic [8:0] out_group;
    logic [5:0] out_epoch;
    logic [5:0] out_parent;
    logic [7:0] errors;
    logic       done;
    logic       child_read;
    logic       child_write;
    logic       word;
  } result_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] record_id;
    record_t    record;
  } written_t;

  typedef struct packed {
    logic       counted;
    logic       complete;
    logic       released;
    logic [7:0] total;
    logic [7:0] surplus;
  } check_t;

  logic bank_clk;
  logic bank_enable;

  token_t token_fields;
  logic unused_bits;

  logic sweeping;
  logic [6:0] sweep_word;

  logic [RECORDS-1:0] owed_up;
  logic [RECORDS-1:0] owed_release;
  logic owed_up_any;
  logic owed_release_any;
  logic [7:0] owed_up_first;
  logic [7:0] owed_release_first;
  logic drain_up;
  logic drain_any;
  logic [7:0] drain_id;

  operation_t pick;
  operation_t address_stage;
  operation_t read_stage;
  record_t read_record;
  record_t read_next;
  logic update_hit;
  check_t read_check;
  check_t update_check;
  result_t update_stage;
  result_t update_next;
  written_t written;

  logic record_read;
  logic [63:0] record_rdata;
  logic record_write;
  logic [63:0] record_wmask;

  logic rel_credit_q;
  logic [2:0] release_credits;
  logic release_available;
  logic release_open;

  logic child_enable;
  logic [63:0] child_rdata;
  logic child_send_release;
  logic child_read;
  logic child_word;
  logic [8:0] child_group;
  logic [5:0] child_epoch;

  logic [16:0] error_sum;

  assign token_fields = token_t'(token);
  assign unused_bits = ^{token_fields.index[1:0], op_index[1:0], read_stage.drain_up};

  // coarse gate
  assign bank_enable = !rst_n
                       || !sweep_done
                       || op_valid
                       || token_valid
                       || drain_any
                       || address_stage.valid
                       || read_stage.valid
                       || update_stage.valid
                       || written.valid
                       || child_send_release
                       || child_read
                       || rel_valid
                       || rel_credit
                       || rel_credit_q;

  mre_clock_gate u_gate (
    .clk_in(clk),
    .enable(bank_enable),
    .test_enable(scan_en),
    .clk_out(bank_clk)
  );

  // reset sweep, one word per cycle
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_word <= '0;
    end else if (sweeping) begin
      sweep_word <= sweep_word + 7'd1;
      if (sweep_word == 7'd127) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Tokens may only follow once the last sweep write has landed, because a
  // sweep write covers both halves of a word and the bypass compares records.
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else if (!sweeping && !address_stage.valid && !read_stage.valid && !update_stage.valid) begin
      sweep_done <= 1'b1;
    end
  end

  // Owed drain, lowest record first. Each vector is searched on its own and
  // the credits only choose between the results, to keep them off the search.
  assign release_available = release_credits != '0;
  assign owed_up_any = |owed_up;
  assign owed_release_any = |owed_release;
  assign owed_up_first = lowest_set(owed_up);
  assign owed_release_first = lowest_set(owed_release);
  assign drain_up = owed_up_any && up_credit_available;
  assign drain_any = drain_up || (owed_release_any && release_available);
  assign drain_id = drain_up ? owed_up_first : owed_release_first;

  // pick
  always_comb begin
    pick = '0;
    token_ready = 1'b0;

    if (sweeping) begin
      pick.valid = 1'b1;
      pick.action = DO_SWEEP;
      pick.record_id = {1'b0, sweep_word};
    end else if (op_valid) begin
      pick.valid = 1'b1;
      pick.record_id = op_index[9:2];
      pick.word = op_word;
      case (op)
        OP_RECORD_WRITE: pick.action = DO_RECORD_WRITE;
        OP_CHILD_WRITE: pick.action = DO_CHILD_WRITE;
        OP_CHILD_READ: pick.action = DO_CHILD_READ;
        default: pick.action = DO_RECORD_READ;
      endcase
    end else if (drain_any) begin
      pick.valid = 1'b1;
      pick.action = DO_DRAIN;
      pick.record_id = drain_id;
      pick.drain_up = drain_up;
    end else if (token_valid && sweep_done) begin
      token_ready = 1'b1;
      pick.valid = 1'b1;
      pick.action = token_fields.is_release ? DO_RELEASE : DO_TOKEN;
      pick.record_id = token_fields.index[9:2];
      pick.group = token_fields.group;
      pick.epoch = token_fields.epoch;
      pick.root = token_fields.role == ROLE_ROOT;
      pick.parent = token_fields.parent;
      pick.arrivals = token_arrivals;
    end
  end

  // record read at the pick edge
  assign record_read = pick.valid
                       && (pick.action == DO_TOKEN
                           || pick.action == DO_RELEASE
                           || pick.action == DO_RECORD_READ
                           || pick.action == DO_DRAIN);

  mre_rf_128x64 u_records (
    .clk(bank_clk),
    .read(record_read),
    .raddr(pick.record_id[6:0]),
    .rdata(record_rdata),
    .write(record_write),
    .waddr(update_stage.record_id[6:0]),
    .wdata({update_stage.record, update_stage.record}),
    .wmask(record_wmask)
  );

  // address stage
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      address_stage.valid <= 1'b0;
    end else begin
      address_stage <= pick;
    end
  end

  // The read data lacks the result in the update register and the one whose
  // write met the read, so both are merged here. Only the result one cycle
  // ahead is left for the update.
  always_comb begin
    read_next = address_stage.record_id[7] ? record_rdata[63:32] : record_rdata[31:0];
    if (written.valid && written.record_id == address_stage.record_id) begin
      read_next = written.record;
    end
    if (update_stage.valid && update_stage.write && update_stage.record_id == address_stage.record_id) begin
      read_next = update_stage.record;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      read_stage.valid <= 1'b0;
    end else begin
      read_stage <= address_stage;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (address_stage.valid) begin
      read_record <= read_next;
    end
  end

  // The update compares against the result one cycle ahead. Both record ids
  // are known a cycle early, so the compare is registered and the update
  // only sees a select.
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      update_hit <= 1'b0;
    end else begin
      update_hit <= address_stage.valid
                    && read_stage.valid
                    && writes_record(read_stage.action)
                    && read_stage.record_id == address_stage.record_id;
    end
  end

  // up_ requests, granted before the update begins
  assign token_request = address_stage.valid && address_stage.action == DO_TOKEN && !address_stage.root;
  assign drain_request = address_stage.valid && address_stage.action == DO_DRAIN && address_stage.drain_up;

  // release credit, less the one the update register is spending
  assign release_open = release_credits > {2'd0, update_stage.valid && update_stage.send_release};

  // The token checks run on both bypass candidates at once, straight from
  // their registers, and the bypass select comes after the add and compare.
  assign read_check = check_record(read_record.state, read_record.epoch, read_record.expected,
                                   read_record.count, read_stage.epoch, read_stage.arrivals);
  assign update_check = check_record(update_stage.record.state, update_stage.record.epoch,
                                     update_stage.record.expected, update_stage.record.count,
                                     read_stage.epoch, read_stage.arrivals);

  // one-cycle update
  always_comb begin
    record_t seen;
    record_t next;
    check_t check;

    if (update_hit) begin
      seen = update_stage.record;
      check = update_check;
    end else begin
      seen = read_record;
      check = read_check;
    end

    next = seen;

    update_next = '0;
    update_next.valid = read_stage.valid;
    update_next.record_id = read_stage.record_id;
    update_next.word = read_stage.word;
    update_next.out_group = seen.group;
    update_next.out_epoch = seen.epoch;
    update_next.out_parent = read_stage.parent;

    case (read_stage.action)
      DO_TOKEN: begin
        if (check.counted) begin
          next.group = read_stage.group;
          update_next.out_group = read_stage.group;
          if (check.complete) begin
            // arrivals past the expected count only come from a misconfigured tree
            update_next.errors = check.surplus;
            next.count = '0;
            if (read_stage.root) begin
              if (release_open) begin
                update_next.send_release = 1'b1;
                next.epoch = seen.epoch + 6'd1;
              end else begin
                next.state = STATE_OWED_REL;
              end
            end else begin
              if (up_grant) begin
                update_next.send_up = 1'b1;
                next.state = STATE_WAIT;
              end else begin
                next.count = {1'b0, read_stage.parent};
                next.state = STATE_OWED_UP;
              end
            end
          end else begin
            next.count = check.total[6:0];
          end
        end else begin
          update_next.errors = {5'd0, read_stage.arrivals};
        end
      end

      DO_RELEASE: begin
        if (check.released) begin
          next.group = read_stage.group;
          update_next.out_group = read_stage.group;
          if (release_open) begin
            update_next.send_release = 1'b1;
            next.count = '0;
            next.state = STATE_COUNT;
            next.epoch = seen.epoch + 6'd1;
          end else begin
            next.state = STATE_OWED_REL;
          end
        end else begin
          update_next.errors = 8'd1;
        end
      end

      DO_RECORD_WRITE: begin
        next = record_t'(op_data[31:0]);
        update_next.done = 1'b1;
      end

      DO_RECORD_READ: begin
        update_next.done = 1'b1;
      end

      DO_CHILD_WRITE: begin
        update_next.child_write = 1'b1;
        update_next.done = 1'b1;
      end

      DO_CHILD_READ: begin
        update_next.child_read = 1'b1;
      end

      DO_DRAIN: begin
        if (seen.state == STATE_OWED_UP && up_grant) begin
          update_next.send_up = 1'b1;
          update_next.out_parent = seen.count[5:0];
          next.count = '0;
          next.state = STATE_WAIT;
        end else if (seen.state == STATE_OWED_REL && release_open) begin
          update_next.send_release = 1'b1;
          next.count = '0;
          next.state = STATE_COUNT;
          next.epoch = seen.epoch + 6'd1;
        end
      end

      DO_SWEEP: begin
        next = '0;
        update_next.sweep = 1'b1;
      end

      default: begin
      end
    endcase

    update_next.record = next;
    update_next.write = writes_record(read_stage.action);
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      update_stage.valid <= 1'b0;
    end else begin
      update_stage <= update_next;
    end
  end

  // record write from the update register
  assign record_write = update_stage.valid && (update_stage.write || update_stage.sweep);

  always_comb begin
    if (update_stage.sweep) begin
      record_wmask = {SWEEP_FIELDS, SWEEP_FIELDS};
    end else if (update_stage.record_id[7]) begin
      record_wmask = {32'hffff_ffff, 32'h0};
    end else begin
      record_wmask = {32'h0, 32'hffff_ffff};
    end
  end

  // history for the bypass
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      written.valid <= 1'b0;
    end else begin
      written.valid <= update_stage.valid && update_stage.write;
      written.record_id <= update_stage.record_id;
      written.record <= update_stage.record;
    end
  end

  // Owed bits follow the state written by each update. A drain clears the
  // bits of its record when picked, and an update landing at the same edge
  // wins, so a record is never left owed without its bit.
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      owed_up <= '0;
      owed_release <= '0;
    end else begin
      if (pick.valid && pick.action == DO_DRAIN) begin
        owed_up[drain_id] <= 1'b0;
        owed_release[drain_id] <= 1'b0;
      end
      if (update_stage.valid && update_stage.write) begin
        owed_up[update_stage.record_id] <= update_stage.record.state == STATE_OWED_UP;
        owed_release[update_stage.record_id] <= update_stage.record.state == STATE_OWED_REL;
      end
    end
  end

  // error counter, saturating
  assign error_sum = {1'b0, error_count} + {9'd0, update_stage.errors};

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (update_stage.valid && update_stage.errors != '0) begin
      error_count <= error_sum[16] ? 16'hffff : error_sum[15:0];
    end
  end

  // up_ token
  assign up_send = update_stage.valid && update_stage.send_up;
  assign up_payload = {update_stage.out_parent, KIND_TOKEN, 6'd0, update_stage.out_group,
                       update_stage.out_epoch, 41'd0};

  // child map, accessed from the update register
  assign child_enable = update_stage.valid
                        && (update_stage.send_release || update_stage.child_read || update_stage.child_write);

  mre_sram_256x64 u_children (
    .clk(bank_clk),
    .enable(child_enable),
    .write(update_stage.child_write),
    .addr(update_stage.record_id),
    .wdata(op_data),
    .rdata(child_rdata)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      child_send_release <= 1'b0;
      child_read <= 1'b0;
    end else begin
      child_send_release <= update_stage.valid && update_stage.send_release;
      child_read <= update_stage.valid && update_stage.child_read;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (update_stage.valid) begin
      child_word <= update_stage.word;
      child_group <= update_stage.out_group;
      child_epoch <= update_stage.out_epoch;
    end
  end

  // rel_ output
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= child_send_release;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (child_send_release) begin
      rel_data <= {child_group, child_epoch, child_rdata};
    end
  end

  // rel_ credits
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      rel_credit_q <= 1'b0;
      release_credits <= 3'(CHANNEL_DEPTH);
    end else begin
      rel_credit_q <= rel_credit;
      release_credits <= release_credits
                         + 3'(rel_credit_q)
                         - 3'(update_stage.valid && update_stage.send_release);
    end
  end

  // configuration results
  assign op_done = (update_stage.valid && update_stage.done) || child_read;
  assign op_rdata = child_read
                    ? (child_word ? child_rdata[63:32] : child_rdata[31:0])
                    : update_stage.record;

  function automatic check_t check_record(logic [1:0] state, logic [5:0] record_epoch, logic [6:0] expected,
                                          logic [6:0] count, logic [5:0] epoch, logic [2:0] arrivals);
    check_t check;
    check.counted = state == STATE_COUNT && expected != '0 && record_epoch == epoch;
    check.released = state == STATE_WAIT && record_epoch == epoch;
    check.total = {1'b0, count} + {5'd0, arrivals};
    check.complete = check.total >= {1'b0, expected};
    check.surplus = check.total - {1'b0, expected};
    return check;
  endfunction

  function automatic logic writes_record(action_t action);
    return action inside {DO_TOKEN, DO_RELEASE, DO_RECORD_READ, DO_RECORD_WRITE, DO_DRAIN};
  endfunction

  function automatic logic [3:0] lowest_of_16(logic [15:0] bits);
    logic [3:0] position;
    position = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  // two-level search, 16 groups of 16 records
  function automatic logic [7:0] lowest_set(logic [RECORDS-1:0] bits);
    logic [15:0] group_any;
    logic [3:0] group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
    end
    group = lowest_of_16(group_any);
    return {group, lowest_of_16(bits[16*group +: 16])};
  endfunction

endmodule
