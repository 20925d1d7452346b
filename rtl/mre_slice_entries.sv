// Replication entries with their remaining-port bitmaps, descriptors and age
// matrix, and the copy output register. A header that found a valid group with
// ports, or a release from the top, is loaded into the lowest free entry as the
// youngest. Every cycle the pick clears one port of the oldest entry that has a
// port with credit, and an entry is free again once its bitmap is empty.
module mre_slice_entries #(
  parameter int ENTRIES = mre_pkg::ACTIVE_ENTRIES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // header from the load stage
  input  logic        header_valid,
  input  logic [63:0] header_desc,
  input  logic [127:0] header_entry,

  // release from the top
  input  logic        release_valid,
  input  logic        release_ports,
  input  logic [mre_pkg::REL_WIDTH-1:0] release_data,
  output logic        release_pop,

  // headers in the address stage, counted against the free entries
  input  logic        address_header,
  output logic [$clog2(ENTRIES+1)-1:0] free_count,
  output logic        entries_busy,

  // credits
  input  logic [63:0] credit_ok,
  output logic [63:0] take,

  // copies
  output logic        copy_valid,
  output logic [69:0] copy_data
);

  import mre_pkg::*;

  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0][63:0] bitmap;
  logic [ENTRIES-1:0][63:0] desc;
  logic [ENTRIES-1:0][ENTRIES-1:0] age;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] winner;
  logic header_load;
  logic release_load;
  logic any_load;
  logic load_possible;
  logic [ENTRIES-1:0] prepare;
  logic [63:0] load_bitmap;
  logic [63:0] load_desc;
  logic [63:0] port_select;
  logic [5:0] port;
  logic found;
  logic [63:0] chosen_desc;
  logic clock_enable;
  logic entries_clock;

  // occupancy
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      busy[i] = |bitmap[i];
    end
  end

  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!busy[i]) begin
        free_count = free_count + COUNT_WIDTH'(1);
      end
    end
  end

  assign entries_busy = |busy;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_free[i] = ~busy[i] & ~taken;
      taken = taken | ~busy[i];
    end
  end

  // load source
  assign header_load = header_valid & header_entry[ENTRY_VALID_BIT] & (|header_entry[63:0]);

  // A release uses the load port only when no header loads, and only while
  // the entries left over cover the header still in the address stage. The
  // queue holds headers back while a release waits, so it is never starved.
  assign release_load = release_valid & release_ports & ~header_load
                      & (free_count > COUNT_WIDTH'(address_header));
  assign release_pop = release_valid & (~release_ports | release_load);

  assign any_load = header_load | release_load;

  always_comb begin
    if (header_load) begin
      load_bitmap = header_entry[63:0];
      load_desc = header_desc;
    end else begin
      load_bitmap = release_data[63:0];
      load_desc = {KIND_RELEASE, 6'd0, release_data[78:70], release_data[69:64], 41'd0};
    end
  end

  assign load = first_free & {ENTRIES{any_load}};

  // The lowest free entry takes the descriptor and its age whenever a load
  // may come, whether or not it does, because a free entry is never read.
  // This keeps the late load decision off the clock enables.
  assign load_possible = header_valid | release_valid;
  assign prepare = first_free & {ENTRIES{load_possible}};

  // age matrix, older[i][j] when entry i was loaded before entry j
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = age[i][j];
        end else if (i > j) begin
          older[i][j] = ~age[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // pick
  mre_slice_pick #(
    .ENTRIES(ENTRIES)
  ) u_pick (
    .bitmap(bitmap),
    .older(older),
    .credit_ok(credit_ok),
    .winner(winner),
    .port_select(port_select),
    .port(port),
    .found(found)
  );

  assign take = port_select;

  always_comb begin
    chosen_desc = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      chosen_desc = chosen_desc | (desc[i] & {64{winner[i]}});
    end
  end

  // unit clock
  assign clock_enable = ~rst_n | (|busy) | load_possible | copy_valid;

  mre_clock_gate u_gate (
    .clk_in(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .clk_out(entries_clock)
  );

  // bitmaps
  always_ff @(posedge entries_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        bitmap[i] <= '0;
      end else if (busy[i] | prepare[i]) begin
        if (load[i]) begin
          bitmap[i] <= load_bitmap;
        end else begin
          bitmap[i] <= bitmap[i] & ~(port_select & {64{winner[i]}});
        end
      end
    end
  end

  // descriptors
  always_ff @(posedge entries_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (prepare[i]) begin
        desc[i] <= load_desc;
      end
    end
  end

  // A loaded entry becomes younger than every other. Relations with free
  // entries are never read, so the matrix needs no reset.
  always_ff @(posedge entries_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (prepare[i]) begin
          age[i][j] <= 1'b0;
        end else if (prepare[j]) begin
          age[i][j] <= 1'b1;
        end
      end
    end
  end

  // copy output
  always_ff @(posedge entries_clock) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= found;
    end
  end

  always_ff @(posedge entries_clock) begin
    if (found) begin
      copy_data <= {port, chosen_desc};
    end
  end

endmodule
