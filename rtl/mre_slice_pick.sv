// Copy pick over the replication entries, all combinational. Each entry's
// remaining ports are masked with the ports that have credit, and the lowest
// such port of every entry is found while the age matrix picks the oldest entry
// that has one. The winner then only selects its own precomputed port.
module mre_slice_pick #(
  parameter int ENTRIES = mre_pkg::ACTIVE_ENTRIES
) (
  input  logic [ENTRIES-1:0][63:0]        bitmap,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  input  logic [63:0]                     credit_ok,
  output logic [ENTRIES-1:0]              winner,
  output logic [63:0]                     port_select,
  output logic [5:0]                      port,
  output logic                            found
);

  localparam int GROUPS = 8;
  localparam int GROUP_PORTS = 64 / GROUPS;

  logic [ENTRIES-1:0][63:0] eligible;
  logic [ENTRIES-1:0][63:0] first;
  logic [ENTRIES-1:0] ready;

  // ports with credit per entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = bitmap[i] & credit_ok;
      ready[i] = |eligible[i];
    end
  end

  // lowest eligible port per entry, by groups of eight
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [GROUPS-1:0] group_any;
      logic lower_groups;
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] = |eligible[i][g*GROUP_PORTS +: GROUP_PORTS];
      end
      lower_groups = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        logic lower_ports;
        lower_ports = 1'b0;
        for (int b = 0; b < GROUP_PORTS; b++) begin
          first[i][g*GROUP_PORTS + b] = eligible[i][g*GROUP_PORTS + b] & ~lower_ports & ~lower_groups;
          lower_ports = lower_ports | eligible[i][g*GROUP_PORTS + b];
        end
        lower_groups = lower_groups | group_any[g];
      end
    end
  end

  // oldest ready entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          blocked = blocked | (ready[j] & older[j][i]);
        end
      end
      winner[i] = ready[i] & ~blocked;
    end
  end

  assign found = |ready;

  // port of the winner
  always_comb begin
    port_select = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      port_select = port_select | (first[i] & {64{winner[i]}});
    end
  end

  always_comb begin
    port = '0;
    for (int p = 0; p < 64; p++) begin
      port = port | ({6{port_select[p]}} & 6'(p));
    end
  end

endmodule
