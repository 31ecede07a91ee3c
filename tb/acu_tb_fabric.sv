`timescale 1ns/1ps

module acu_tb_fabric #(
    parameter int CHANNEL = 0
) (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         mem_rst_n,
    input  logic         req_valid,
    input  logic [127:0] req_data,
    output logic         req_credit,
    output logic         rsp_valid,
    output logic [71:0]  rsp_data,
    input  logic         rsp_credit,
    input  logic         req_up,
    output logic         rsp_up
);

  import acu_tb_pkg::*;

  typedef struct {
    int update;
    logic [6:0] entry;
    longint unsigned due;
    bit error;
  } flight_t;

  flight_t flight[$];
  longint unsigned cycle = 0;
  int granted = 0;
  int response_credits = 0;
  int req_down_cycles = 100;
  int own_low_cycles = 0;
  bit block_down_seen = 0;
  int down_cycles = 0;
  int gone_cycles = 0;
  int core_low_cycles = 0;
  int mem_low_cycles = 0;
  bit was_up = 0;
  bit up_time_failed = 0;

  initial begin
    req_credit = 0;
    rsp_valid = 0;
    rsp_data = 0;
    rsp_up = 0;
  end

  always @(posedge clk) begin
    cycle++;
    fabric_cycle[CHANNEL] = cycle;
    if (started)
      serve();
  end

  // The fabric sees a fall of memK_req_up response_lag cycles late, and a
  // rise at once. It counts credits and takes updates only in cycles in which
  // memK_req_up is high, and sends nothing in a cycle in which its own level
  // will be low. Once its own level is low it stays low until memK_req_up has
  // been seen low, so that no update sent on an old credit arrives later.
  task automatic serve();
    bit seen_up;
    bit next_up;
    longint unsigned old;
    int uid;
    flight_t f;

    req_down_cycles = req_up ? 0 : req_down_cycles + 1;
    seen_up = rsp_up && req_down_cycles <= response_lag[CHANNEL];
    own_low_cycles = rsp_up ? 0 : own_low_cycles + 1;
    if (rsp_up)
      block_down_seen = 0;
    else if (!req_up)
      block_down_seen = 1;
    next_up = fabric_up[CHANNEL] && (rsp_up || block_down_seen);
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    mem_low_cycles = mem_rst_n ? 0 : mem_low_cycles + 1;

    // the block's end of the channel
    if (!req_up) begin
      down_cycles++;
      if (core_rst_n && mem_rst_n && rsp_up)
        gone_cycles++;
      else
        gone_cycles = 0;
      if (gone_cycles > 66 && !up_time_failed) begin
        up_time_failed = 1;
        fail("channel_up_time", $sformatf("channel %0d still down %0d cycles after its causes were gone", CHANNEL, gone_cycles));
      end
    end else begin
      if (down_cycles > 0 && was_up) begin
        expect_true(down_cycles >= 16, "channel_down_length",
                    $sformatf("channel %0d was down for %0d cycles", CHANNEL, down_cycles));
        fabric_downs[CHANNEL]++;
      end
      if (down_cycles > 0 && !up_time_failed)
        pass("channel_up_time");
      was_up = 1;
      down_cycles = 0;
      gone_cycles = 0;
      up_time_failed = 0;
    end
    if (core_low_cycles >= 6 || mem_low_cycles >= 6) begin
      if (req_up || req_valid || rsp_credit)
        fail("channel_in_reset", $sformatf("channel %0d: req_up %0d req_valid %0d rsp_credit %0d during a reset",
                                           CHANNEL, req_up, req_valid, rsp_credit));
      else
        pass("channel_in_reset");
    end
    if (req_valid && !req_up)
      fail("update_while_down", $sformatf("channel %0d update while memK_req_up is low", CHANNEL));
    if (rsp_credit && !req_up)
      fail("credit_while_down", $sformatf("channel %0d response credit while memK_req_up is low", CHANNEL));
    if (!rsp_up && own_low_cycles > 4 && (req_valid || rsp_credit))
      fail("update_while_down", $sformatf("channel %0d update or credit %0d cycles after the fabric end went down",
                                          CHANNEL, own_low_cycles));
    if (!req_up || !rsp_up)
      note_down(CHANNEL, $realtime);

    // requests lost in a core reset stay matchable until the channel cycles
    if (purge_armed[CHANNEL]) begin
      if (!req_up)
        purge_down_seen[CHANNEL] = 1;
      else if (purge_down_seen[CHANNEL]) begin
        purge(CHANNEL);
        purge_armed[CHANNEL] = 0;
      end
    end

    if (!seen_up) begin
      if (flight.size() > 0) begin
        foreach (flight[i])
          discard(flight[i].update, $realtime);
        fabric_discards[CHANNEL] += flight.size();
        flight.delete();
      end
      granted = 0;
      response_credits = 0;
      rsp_valid <= 0;
      req_credit <= 0;
    end else begin
      if (req_up) begin
        if (rsp_credit) begin
          response_credits++;
          expect_true(response_credits <= RESPONSE_CREDITS, "response_credits",
                      $sformatf("channel %0d holds %0d response credits", CHANNEL, response_credits));
        end
        if (req_valid) begin
          if (granted == 0)
            fail("update_without_credit", $sformatf("channel %0d update without a credit", CHANNEL));
          else
            granted--;
          foreach (flight[i])
            if (flight[i].entry == req_data[120:114])
              fail("entry_in_flight", $sformatf("channel %0d update for entry %0d while its earlier update is unanswered",
                                                CHANNEL, req_data[120:114]));
          uid = match_update(CHANNEL, req_data, $realtime);
          fabric_updates[CHANNEL]++;
          fabric_update_time[CHANNEL] = $realtime;
          f.update = uid;
          f.entry = req_data[120:114];
          f.due = cycle + longint'(round_trip[CHANNEL]) - 1;
          f.error = $urandom_range(999, 0) < error_permille[CHANNEL];
          flight.push_back(f);
        end
      end
      if (next_up && !fabric_hold[CHANNEL] && flight.size() > 0 && flight[0].due <= cycle && response_credits > 0) begin
        f = flight.pop_front();
        old = respond(f.update, f.error, $realtime);
        rsp_valid <= 1;
        rsp_data <= {f.error, f.entry, old};
        response_credits--;
        fabric_responses[CHANNEL]++;
        fabric_response_time[CHANNEL] = $realtime;
        if (f.error)
          fabric_errors[CHANNEL]++;
        if (!req_up)
          fabric_late_responses[CHANNEL]++;
      end else begin
        rsp_valid <= 0;
      end
      if (next_up && req_up && granted + flight.size() < CHANNEL_CREDITS) begin
        req_credit <= 1;
        granted++;
      end else begin
        req_credit <= 0;
      end
    end
    rsp_up <= next_up;
  endtask

endmodule
