// Share of clk cycles in which each register group takes a new value, and of SRAM accesses, in a bench run.
module power_probe;

  localparam int GROUPS = 64;
  localparam int ENABLES = 64;

  string       group_name [GROUPS];
  int unsigned group_bits [GROUPS];
  longint      group_loads [GROUPS];
  string       enable_name [ENABLES];
  longint      enable_count [ENABLES];
  longint      cycles;
  int          group_total;
  int          enable_total;

  wire clk = muscari_fec_tb.clk;

  // GROUPS AND ENABLES
  // A group's change is taken between two falling edges, so it counts the rising edge between them.
  `define PROBE_GROUP(INDEX, LABEL, SIGNAL) \
    initial begin group_name[INDEX] = LABEL; group_bits[INDEX] = $bits(SIGNAL); end \
    begin : g_``INDEX \
      logic [$bits(SIGNAL)-1:0] last; \
      always @(negedge clk) begin \
        if (SIGNAL !== last) group_loads[INDEX]++; \
        last <= SIGNAL; \
      end \
    end

  `define PROBE_ENABLE(INDEX, LABEL, EXPRESSION) \
    initial enable_name[INDEX] = LABEL; \
    always @(negedge clk) if ((EXPRESSION) === 1'b1) enable_count[INDEX]++;

  `define PASS(K) muscari_fec_tb.dut.gen_pass[K].u_pass
  `define RS(K) muscari_fec_tb.dut.gen_pass[K].u_pass.u_rs
  `define DECODER(K) muscari_fec_tb.dut.gen_pass[K].u_pass.u_rs.u_decoder

  always @(negedge clk) cycles++;

  // PASS 2 STANDS FOR ALL THREE
  `PROBE_GROUP(0,  "u_rs.u_decoder.syndrome",           `DECODER(2).syndrome)
  `PROBE_GROUP(1,  "u_rs.u_decoder.erasure",            `DECODER(2).erasure)
  `PROBE_GROUP(2,  "u_rs.u_decoder.locator",            `DECODER(2).locator)
  `PROBE_GROUP(3,  "u_rs.u_decoder.auxiliary",          `DECODER(2).auxiliary)
  `PROBE_GROUP(4,  "u_rs.u_decoder.previous_auxiliary", `DECODER(2).previous_auxiliary)
  `PROBE_GROUP(5,  "u_rs.u_decoder.gamma",              `DECODER(2).gamma)
  `PROBE_GROUP(6,  "u_rs.u_decoder.delta",              `DECODER(2).delta)
  `PROBE_GROUP(7,  "u_rs.u_decoder.term",               `DECODER(2).term)
  `PROBE_GROUP(8,  "u_rs.u_decoder.sum_high",           `DECODER(2).sum_high)
  `PROBE_GROUP(9,  "u_rs.u_decoder.sum_low",            `DECODER(2).sum_low)
  `PROBE_GROUP(10, "u_rs.u_decoder.position",           `DECODER(2).position)
  `PROBE_GROUP(11, "u_rs.u_decoder.error_value",        `DECODER(2).error_value)
  `PROBE_GROUP(12, "u_rs.u_decoder.power",              `DECODER(2).power)
  `PROBE_GROUP(13, "u_rs.u_decoder.old_byte",           `DECODER(2).old_byte)
  `PROBE_GROUP(14, "u_rs.u_decoder.mem_index",          `DECODER(2).mem_index)
  `PROBE_GROUP(15, "u_rs.u_decoder.mem_wdata",          `DECODER(2).mem_wdata)
  `PROBE_GROUP(16, "u_rs.u_decoder.start",              `DECODER(2).start)
  `PROBE_GROUP(17, "u_rs.u_decoder.erasure_total",      `DECODER(2).erasure_total)
  `PROBE_GROUP(18, "u_rs.u_syndrome.syndromes",         `RS(2).u_syndrome.syndromes)
  `PROBE_GROUP(19, "u_rs.u_erasures.locators",          `RS(2).u_erasures.locators)
  `PROBE_GROUP(20, "u_rs.u_erasures.next_locator",      `RS(2).u_erasures.next_locator)
  `PROBE_GROUP(21, "u_rs.record_start",                 `RS(2).record_start)
  `PROBE_GROUP(22, "u_rs.offer_start",                  `RS(2).offer_start)
  `PROBE_GROUP(23, "u_rs.write_index",                  `RS(2).write_index)
  `PROBE_GROUP(24, "u_rs.store_index",                  `RS(2).store_index)
  `PROBE_GROUP(25, "u_rs.store_byte",                   `RS(2).store_byte)
  `PROBE_GROUP(26, "u_rs.fill_count",                   `RS(2).fill_count)
  `PROBE_GROUP(27, "u_rs.fetched_word",                 `RS(2).fetched_word)
  `PROBE_GROUP(28, "u_rs.fetch_word",                   `RS(2).fetch_word)
  `PROBE_GROUP(29, "u_rs.u_buffer.rdata",               `RS(2).u_buffer.rdata)
  `PROBE_GROUP(30, "u_deint.pointer",                   `PASS(2).u_deint.pointer)
  `PROBE_GROUP(31, "u_deint.u_memory.rdata",            `PASS(2).u_deint.u_memory.rdata)
  `PROBE_GROUP(32, "u_viterbi.pending",                 `PASS(2).u_viterbi.pending)
  `PROBE_GROUP(33, "u_viterbi.u_bank_a.rdata",          `PASS(2).u_viterbi.u_bank_a.rdata)
  `PROBE_GROUP(34, "u_viterbi.u_bank_b.rdata",          `PASS(2).u_viterbi.u_bank_b.rdata)
  `PROBE_GROUP(35, "u_counters.pass_counts (all)",      muscari_fec_tb.dut.u_counters.pass_counts)
  `PROBE_GROUP(36, "u_counters.pass_counts[1] (pass 2)", muscari_fec_tb.dut.u_counters.pass_counts[1])
  `PROBE_GROUP(37, "u_counters.bit_error_count",        muscari_fec_tb.dut.u_counters.bit_error_count)
  `PROBE_GROUP(38, "gen_delay[1].u_segment_1.pack",     muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.pack)
  `PROBE_GROUP(39, "gen_delay[1].u_segment_1.u_memory.rdata", muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.u_memory.rdata)
  `PROBE_GROUP(40, "gen_feedback[1].u_memory.rdata",    muscari_fec_tb.dut.gen_feedback[1].u_feedback.u_memory.rdata)
  `PROBE_GROUP(41, "u_rs.u_decoder.previous state",     `DECODER(2).state)
  `PROBE_GROUP(42, "u_rs.u_decoder.term_index",         {`DECODER(2).term_index, `DECODER(2).term_index_low})
  `PROBE_GROUP(43, "u_deint.write_entry",               `PASS(2).u_deint.write_entry)
  `PROBE_GROUP(44, "u_rs.u_decoder.locator (pass 1)",   `DECODER(1).locator)
  `PROBE_GROUP(45, "u_rs.u_decoder.locator (pass 3)",   `DECODER(3).locator)
  `PROBE_GROUP(46, "u_rs.u_syndrome.syndromes (pass 1)", `RS(1).u_syndrome.syndromes)
  `PROBE_GROUP(47, "u_rs.u_decoder.syndrome (pass 3)",  `DECODER(3).syndrome)

  `PROBE_ENABLE(0,  "step",                                muscari_fec_tb.dut.step)
  `PROBE_ENABLE(1,  "u_rs.byte_step",                      `RS(2).byte_step)
  `PROBE_ENABLE(2,  "u_rs.accumulate",                     `RS(2).accumulate)
  `PROBE_ENABLE(3,  "u_rs.u_decoder.busy",                 `DECODER(2).busy)
  `PROBE_ENABLE(4,  "u_rs.u_decoder.load",                 `DECODER(2).load)
  `PROBE_ENABLE(5,  "u_rs.u_decoder state SOLVE",          `DECODER(2).state == 3'd2)
  `PROBE_ENABLE(6,  "u_rs.u_decoder state SEARCH",         `DECODER(2).state == 3'd4)
  `PROBE_ENABLE(7,  "u_rs.u_decoder state CORRECT",        `DECODER(2).state == 3'd6)
  `PROBE_ENABLE(8,  "u_rs.u_decoder.ring_step",            `DECODER(2).ring_step)
  `PROBE_ENABLE(9,  "u_rs.u_decoder.pass_end",             `DECODER(2).pass_end)
  `PROBE_ENABLE(10, "u_rs.u_decoder.chien_advance",        `DECODER(2).chien_advance)
  `PROBE_ENABLE(11, "u_rs.u_decoder.dividing",             `DECODER(2).dividing)
  `PROBE_ENABLE(12, "u_rs.u_decoder locator enable",       `DECODER(2).start_first || `DECODER(2).start_second || `DECODER(2).ring_step || `DECODER(2).chien_advance)
  `PROBE_ENABLE(13, "u_rs.u_decoder auxiliary enable",     `DECODER(2).start_first || `DECODER(2).start_second || `DECODER(2).copy_locator || `DECODER(2).ring_step || `DECODER(2).push || `DECODER(2).state == 3'd4 || `DECODER(2).chien_advance)
  `PROBE_ENABLE(14, "u_rs.u_decoder erasure enable",       `DECODER(2).load || `DECODER(2).pass_end)
  `PROBE_ENABLE(15, "u_rs record_start enable (opening)",  `RS(2).opening)
  `PROBE_ENABLE(16, "u_rs.u_buffer enable",                `RS(2).buffer_enable)
  `PROBE_ENABLE(17, "u_rs.u_buffer read",                  `RS(2).buffer_enable && !`RS(2).buffer_write)
  `PROBE_ENABLE(18, "u_rs.fetch_returning",                `RS(2).fetch_returning)
  `PROBE_ENABLE(19, "u_rs.u_buffer.read_issued",           `RS(2).u_buffer.read_issued)
  `PROBE_ENABLE(20, "u_deint.write_due",                   `PASS(2).u_deint.write_due)
  `PROBE_ENABLE(21, "u_deint.u_memory enable",             `PASS(2).u_deint.memory_enable)
  `PROBE_ENABLE(22, "u_deint.u_memory.read_waiting",       `PASS(2).u_deint.u_memory.read_waiting)
  `PROBE_ENABLE(23, "u_viterbi.u_bank_a enable",           `PASS(2).u_viterbi.write_a || `PASS(2).u_viterbi.read_a)
  `PROBE_ENABLE(24, "u_viterbi.u_bank_a read",             `PASS(2).u_viterbi.read_a)
  `PROBE_ENABLE(25, "u_viterbi.u_bank_b enable",           `PASS(2).u_viterbi.write_b || `PASS(2).u_viterbi.read_b)
  `PROBE_ENABLE(26, "u_viterbi.u_bank_a.read_issued",      `PASS(2).u_viterbi.u_bank_a.read_issued)
  `PROBE_ENABLE(27, "u_viterbi.step_clk enable",           `PASS(2).u_viterbi.active && (`PASS(2).u_viterbi.step || `PASS(2).u_viterbi.restart))
  `PROBE_ENABLE(28, "gen_delay[1].u_segment_1 enable",     muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.stepped && muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.access)
  `PROBE_ENABLE(29, "gen_delay[1].u_segment_1 read",       muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.stepped && muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.access && !muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.write)
  `PROBE_ENABLE(30, "gen_feedback[1].u_memory enable",     muscari_fec_tb.dut.gen_feedback[1].u_feedback.u_memory.enable)
  `PROBE_ENABLE(31, "u_counters.valid (any pass)",         |muscari_fec_tb.dut.u_counters.valid)
  `PROBE_ENABLE(32, "u_counters.clear",                    muscari_fec_tb.dut.u_counters.clear)
  `PROBE_ENABLE(33, "u_rs.u_decoder.mem_request",          `DECODER(2).mem_request)
  `PROBE_ENABLE(34, "u_rs.u_decoder.term_valid",           `DECODER(2).term_valid)
  `PROBE_ENABLE(35, "u_deint.u_memory read",               `PASS(2).u_deint.read_due && !`PASS(2).u_deint.write_due)
  `PROBE_ENABLE(36, "u_rs.u_decoder busy (pass 1)",        `DECODER(1).busy)
  `PROBE_ENABLE(37, "u_rs.u_decoder busy (pass 3)",        `DECODER(3).busy)
  `PROBE_ENABLE(38, "gen_delay[1].u_segment_1 capture",    muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.capture)
  `PROBE_ENABLE(39, "pass 2 active",                       `PASS(2).active)

  `PROBE_ENABLE(40, "u_deint read of an unfilled branch",   `PASS(2).u_deint.read_due && !`PASS(2).u_deint.filled[`PASS(2).u_deint.prefetch_branch])
  `PROBE_ENABLE(41, "gen_delay[1].u_segment_1 read, unfilled", muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.stepped && muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.access && !muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.write && !muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.filled)
  `PROBE_ENABLE(42, "u_rs.accumulate (pass 1)",            `RS(1).accumulate)
  `PROBE_ENABLE(43, "u_rs.accumulate (pass 3)",            `RS(3).accumulate)
  `PROBE_ENABLE(44, "u_viterbi.u_bank_b.read_issued",      `PASS(2).u_viterbi.u_bank_b.read_issued)
  `PROBE_ENABLE(45, "gen_delay[1].u_segment_1 read_waiting", muscari_fec_tb.dut.gen_delay[1].u_delay.u_segment_1.u_memory.read_waiting)
  `PROBE_ENABLE(46, "gen_feedback[1].u_memory.read_waiting", muscari_fec_tb.dut.gen_feedback[1].u_feedback.u_memory.read_waiting)
  `PROBE_ENABLE(47, "u_counters.errors nonzero",           muscari_fec_tb.dut.u_counters.errors != 2'd0)
  `PROBE_ENABLE(48, "u_deint write_due or restart (pass 1)", `PASS(1).u_deint.write_due || `PASS(1).u_deint.restart)
  `PROBE_ENABLE(49, "u_rs decoder gate enable (pass 1)",   `DECODER(1).load || `DECODER(1).busy || `DECODER(1).done || `DECODER(1).restart)
  `PROBE_ENABLE(50, "u_rs.u_decoder.done",                 `DECODER(2).done)
  `PROBE_ENABLE(51, "restart",                             muscari_fec_tb.dut.pipe_restart)

  // REPORT
  final begin
    $display("PROBE cycles %0d", cycles);
    for (int i = 0; i < GROUPS; i++) begin
      if (group_name[i] != "") begin
        $display("PROBE group %-44s bits %4d loads %8d share %6.4f", group_name[i], group_bits[i], group_loads[i],
                 real'(group_loads[i]) / real'(cycles));
      end
    end
    for (int i = 0; i < ENABLES; i++) begin
      if (enable_name[i] != "") begin
        $display("PROBE enable %-43s cycles %8d share %6.4f", enable_name[i], enable_count[i],
                 real'(enable_count[i]) / real'(cycles));
      end
    end
  end

endmodule
