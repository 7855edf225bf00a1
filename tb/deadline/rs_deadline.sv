// Reed-Solomon decision latency of every pass against its deadline, beside the top bench.
`ifndef MUSCARI_NUM_PASSES
`define MUSCARI_NUM_PASSES 3
`endif

module rs_deadline;

  import fec_pkg::*;

  localparam int PASSES = `MUSCARI_NUM_PASSES;

  `define RS(K) muscari_fec_tb.dut.gen_pass[K].u_pass.u_rs

  wire clk = muscari_fec_tb.clk;

  int limit;                                // byte periods, +deadline_bytes
  int faults;

  // RESULTS BY PASS
  int   codewords      [1:PASSES];
  int   decisions      [1:PASSES];
  int   uncorrectable  [1:PASSES];
  int   dropped        [1:PASSES];          // open at a restart
  int   open_count     [1:PASSES];
  int   latency_low    [1:PASSES];
  int   latency_high   [1:PASSES];
  int   latency_word   [1:PASSES];          // codeword of the largest latency
  int   fetch_low      [1:PASSES];
  int   fetch_low_word [1:PASSES];
  int   departures     [1:PASSES];
  logic active_now     [1:PASSES];

  initial begin
    if (!$value$plusargs("deadline_bytes=%d", limit)) begin
      limit = 204;
    end
    faults = 0;
    for (int k = 1; k <= PASSES; k++) begin
      codewords[k]     = 0;
      decisions[k]     = 0;
      uncorrectable[k] = 0;
      dropped[k]       = 0;
      open_count[k]    = 0;
      departures[k]    = 0;
    end
    if (muscari_fec_tb.dut.NUM_PASSES != PASSES) begin
      faults++;
      $error("DEADLINE: the design has %0d passes, the monitor was built for %0d", muscari_fec_tb.dut.NUM_PASSES, PASSES);
    end
  end

  function automatic void fault(string text);
    faults++;
    $error("DEADLINE %0.1f ns: %s", $realtime, text);
  endfunction

  // WATCH OF ONE PASS
  // A decision is the decoder's done, which sets the record's ready flag on the next clock. The
  // fetch of the codeword's first word and the departure of its first byte both read that flag on a
  // byte step, so a decision counts at the first byte step after the clock of done.
  for (genvar k = 1; k <= PASSES; k++) begin : gen_watch
    typedef struct {
      int         number;
      longint     last_step;
      int         fetch_step;               // byte steps from the last byte to the first word's fetch
      logic [1:0] record;
      bit         late;
    } codeword_t;

    codeword_t open [$];
    longint    leaving [$];                 // byte step at which each codeword's first byte is due out
    longint    byte_count = 0;

    always @(negedge clk) begin
      longint    step_now;
      int        length;
      int        latency;
      int        found;
      codeword_t entry;

      if (!`RS(k).rst_n || `RS(k).restart) begin
        dropped[k] += open.size();
        open.delete();
        leaving.delete();
      end else begin
        step_now = byte_count;
        if (`RS(k).byte_step) begin
          byte_count++;
        end

        // LAST BYTE OF A CODEWORD
        // The first byte leaves 408 byte steps after it came, 408 - N after the last byte. Words
        // are fetched at even read indices a step ahead of their first byte, so the first word's
        // fetch comes one byte step before that, or two for a codeword at an odd index.
        if (`RS(k).closing && `RS(k).receive_decode) begin
          length = int'(`RS(k).last_position) + 1;
          codewords[k]++;
          entry.number     = codewords[k];
          entry.last_step  = step_now;
          entry.fetch_step = RS_LATENCY - 1 - length - int'(`RS(k).record_start[`RS(k).receive_record][0]);
          entry.record     = `RS(k).receive_record;
          entry.late       = 1'b0;
          open.push_back(entry);
          leaving.push_back(step_now + RS_LATENCY - length);
        end

        // DECISION
        if (`RS(k).decoder_done) begin
          found = -1;
          foreach (open[i]) begin
            if (found < 0 && open[i].record == `RS(k).decoder_record) begin
              found = i;
            end
          end
          if (found < 0) begin
            fault($sformatf("pass %0d: decision for record %0d without an open codeword", k, `RS(k).decoder_record));
          end else begin
            entry   = open[found];
            latency = int'(byte_count - entry.last_step);
            open.delete(found);
            decisions[k]++;
            if (!`RS(k).decoder_accepted) begin
              uncorrectable[k]++;
            end
            if (decisions[k] == 1 || latency < latency_low[k]) begin
              latency_low[k] = latency;
            end
            if (decisions[k] == 1 || latency > latency_high[k]) begin
              latency_high[k] = latency;
              latency_word[k] = entry.number;
            end
            if (decisions[k] == 1 || entry.fetch_step - latency < fetch_low[k]) begin
              fetch_low[k]      = entry.fetch_step - latency;
              fetch_low_word[k] = entry.number;
            end
            if (latency > limit && !entry.late) begin
              fault($sformatf("pass %0d: codeword %0d decided %0d byte periods after its last byte, limit %0d",
                              k, entry.number, latency, limit));
            end
            if (latency > entry.fetch_step) begin
              fault($sformatf("pass %0d: codeword %0d decided %0d byte periods after its last byte, its first word is fetched after %0d",
                              k, entry.number, latency, entry.fetch_step));
            end
          end
        end

        // NO DECISION WITHIN THE LIMIT
        foreach (open[i]) begin
          if (!open[i].late && byte_count - open[i].last_step > limit) begin
            open[i].late = 1'b1;
            fault($sformatf("pass %0d: codeword %0d has no decision %0d byte periods after its last byte",
                            k, open[i].number, limit + 1));
          end
        end

        // FIRST BYTE LEAVES
        if (`RS(k).head_due && `RS(k).record_decode[`RS(k).record_head]) begin
          if (leaving.size() == 0) begin
            fault($sformatf("pass %0d: a decoded codeword leaves that the monitor did not see close", k));
          end else begin
            if (leaving[0] != step_now) begin
              fault($sformatf("pass %0d: a codeword leaves at byte step %0d, due at %0d", k, step_now, leaving[0]));
            end
            void'(leaving.pop_front());
            departures[k]++;
          end
        end
      end

      open_count[k] = open.size();
      active_now[k] = muscari_fec_tb.dut.active[k];
    end
  end

  // REPORT
  final begin
    for (int k = 1; k <= PASSES; k++) begin
      if (decisions[k] > 0) begin
        $display("DEADLINE pass %0d: %0d codewords, smallest margin %0d byte periods (codeword %0d), largest %0d, limit %0d",
                 k, decisions[k], limit - latency_high[k], latency_word[k], limit - latency_low[k], limit);
        $display("DEADLINE pass %0d: decided %0d to %0d byte periods after the last byte, %0d uncorrectable, smallest margin to the first word's fetch %0d (codeword %0d), %0d first bytes left when due, %0d open at the end, %0d dropped by a restart",
                 k, latency_low[k], latency_high[k], uncorrectable[k], fetch_low[k], fetch_low_word[k],
                 departures[k], open_count[k], dropped[k]);
      end else if (active_now[k] === 1'b1) begin
        faults++;
        $error("DEADLINE pass %0d: active, but no decision in the run (%0d codewords closed)", k, codewords[k]);
      end else begin
        $display("DEADLINE pass %0d: not active at the end, no decision", k);
      end
    end

    if (faults == 0) begin
      $display("DEADLINE PASS");
    end else begin
      $display("DEADLINE FAIL: %0d faults", faults);
    end
  end

endmodule
