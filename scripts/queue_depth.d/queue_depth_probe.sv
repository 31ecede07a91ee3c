module queue_depth_probe #(
    parameter int DEPTH = 10
) (
    input logic        clk,
    input logic        reset,
    input logic        req_valid,
    input logic        req_ready,
    input logic [63:0] credits,
    input logic [63:0] occupancies
);

  logic [7:0] credit [8];
  logic [7:0] occupancy [8];

  always_comb
    for (int k = 0; k < 8; k++) begin
      credit[k] = credits[8 * k +: 8];
      occupancy[k] = occupancies[8 * k +: 8];
    end

  bit armed [8];
  int lowest_credit [8];
  int highest_occupancy [8];
  int zero_cycles [8];
  bit accepted = 0;
  int stall_cycles = 0;

  initial
    for (int k = 0; k < 8; k++) begin
      lowest_credit[k] = -1;
      highest_occupancy[k] = -1;
    end

  // a slice is measured once its counter has held all its credits since the
  // last reset, so the first fill after reset does not count as a low
  always @(posedge clk) begin
    if (reset) begin
      accepted <= 0;
      for (int k = 0; k < 8; k++)
        armed[k] <= 0;
    end else begin
      if (req_valid && req_ready)
        accepted <= 1;
      if (accepted && req_valid && !req_ready)
        stall_cycles++;
      for (int k = 0; k < 8; k++) begin
        if (credit[k] == DEPTH)
          armed[k] <= 1;
        if (armed[k]) begin
          if (lowest_credit[k] < 0 || int'(credit[k]) < lowest_credit[k])
            lowest_credit[k] = int'(credit[k]);
          if (credit[k] == 0)
            zero_cycles[k]++;
        end
        if (int'(occupancy[k]) > highest_occupancy[k])
          highest_occupancy[k] = int'(occupancy[k]);
      end
    end
  end

  final begin
    $display("QUEUE_DEPTH depth %0d stall_cycles %0d", DEPTH, stall_cycles);
    for (int k = 0; k < 8; k++)
      $display("QUEUE_DEPTH slice %0d lowest_credit %0d highest_occupancy %0d zero_cycles %0d", k, lowest_credit[k],
               highest_occupancy[k], zero_cycles[k]);
  end

endmodule
