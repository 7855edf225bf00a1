// Reed-Solomon RS(204,188) and RS(146,130) decoder with a fixed latency of 408 byte periods.
module fec_rs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       test_mode,
  input  logic       std,
  input  logic       byte_step,
  input  logic [7:0] in_byte,
  input  logic       in_erasure,
  input  logic       in_start,
  input  logic       in_decode,
  output logic [7:0] out_byte,
  output logic       out_start,
  output logic       out_decoded,
  output logic       out_accepted,
  output logic       result_valid,
  output logic       result_accepted,
  output logic       result_changed,
  output logic [4:0] result_bytes
);

  import fec_pkg::*;

  // A byte written at byte step t is loaded into out_byte at step t + 407, so the read index
  // trails the write index by 407, which is +105 modulo the 512 bytes of the buffer.
  localparam int         READ_DELAY  = RS_LATENCY - 1;
  localparam logic [8:0] READ_OFFSET = 9'(512 - READ_DELAY);
  localparam int         RECORDS     = 4;

  logic [7:0] last_position;

  assign last_position = std ? 8'(DSS_CODEWORD - 1) : 8'(DVBS_CODEWORD - 1);

  // CODEWORD RECORDS
  logic [RECORDS-1:0][8:0] record_start;
  logic [RECORDS-1:0]      record_decode;
  logic [RECORDS-1:0]      record_ready;
  logic [RECORDS-1:0]      record_accepted;
  logic [1:0]              record_head;
  logic [1:0]              record_tail;
  logic [2:0]              record_count;

  // INPUT SIDE
  logic [8:0] write_index;
  logic       receiving;
  logic [7:0] receive_position;
  logic [1:0] receive_record;
  logic       receive_decode;
  logic       opening;
  logic       accumulate;
  logic       closing;
  logic       abandoning;

  assign opening    = byte_step && in_start && (record_count != 3'(RECORDS));
  assign accumulate = byte_step && (opening || (receiving && !in_start));
  assign closing    = accumulate && !opening && (receive_position == last_position);
  assign abandoning = byte_step && in_start && receiving;

  logic [15:0][7:0] syndromes;
  logic [11:0][7:0] erasure_locators;
  logic [3:0]       erasure_count;

  // The syndromes and the erasure list change only on a codeword byte or a restart
  logic accumulate_clk;

  fec_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate | restart),
    .test_enable (test_mode),
    .gated_clk   (accumulate_clk)
  );

  fec_rs_syndrome u_syndrome (
    .clk        (accumulate_clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .accumulate (accumulate),
    .first      (opening),
    .in_byte    (in_byte),
    .syndromes  (syndromes)
  );

  fec_rs_erasure_list u_erasures (
    .clk        (accumulate_clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .std        (std),
    .accumulate (accumulate),
    .first      (opening),
    .in_erasure (in_erasure),
    .locators   (erasure_locators),
    .count      (erasure_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index      <= '0;
      receiving        <= 1'b0;
      receive_position <= '0;
      receive_record   <= '0;
      receive_decode   <= 1'b0;
    end else if (restart) begin
      write_index      <= '0;
      receiving        <= 1'b0;
      receive_position <= '0;
    end else if (byte_step) begin
      write_index <= write_index + 9'd1;
      if (opening) begin
        receiving        <= 1'b1;
        receive_position <= 8'd1;
        receive_record   <= record_tail;
        receive_decode   <= in_decode;
      end else if (in_start) begin
        receiving <= 1'b0;
      end else if (receiving) begin
        receiving        <= !closing;
        receive_position <= receive_position + 8'd1;
      end
    end
  end

  // HAND-OVER TO THE DECODER
  logic       offer_pending;
  logic [1:0] offer_record;
  logic [8:0] offer_start;
  logic       decoder_load;
  logic       decoder_busy;
  logic       decoder_done;
  logic       decoder_accepted;
  logic [4:0] decoder_changed;
  logic [1:0] decoder_record;
  logic       overrun;

  assign decoder_load = offer_pending && !decoder_busy;
  assign overrun      = offer_pending && decoder_busy && opening;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_pending  <= 1'b0;
      offer_record   <= '0;
      offer_start    <= '0;
      decoder_record <= '0;
    end else if (restart) begin
      offer_pending <= 1'b0;
    end else begin
      if (decoder_load) begin
        offer_pending  <= 1'b0;
        decoder_record <= offer_record;
      end else if (overrun) begin
        offer_pending <= 1'b0;
      end

      if (closing && receive_decode) begin
        offer_pending <= 1'b1;
        offer_record  <= receive_record;
        offer_start   <= record_start[receive_record];
      end
    end
  end

  // BUFFER PORT
  logic        buffer_enable;
  logic        buffer_write;
  logic [7:0]  buffer_addr;
  logic [15:0] buffer_wdata;
  logic [15:0] buffer_wmask;
  logic [15:0] buffer_rdata;

  logic        store_pending;
  logic [8:0]  store_index;
  logic [7:0]  store_byte;
  logic        fetch_pending;
  logic [7:0]  fetch_word;
  logic        decoder_request;
  logic        decoder_write;
  logic [8:0]  decoder_index;
  logic [7:0]  decoder_wdata;
  logic        decoder_grant;
  logic        fetch_issued;
  logic        fetch_returning;
  logic        decoder_issued;
  logic        decoder_returning;
  logic        decoder_lane_issued;
  logic        decoder_lane_returning;

  logic [8:0]  fill_count;
  logic        output_ready;
  logic [8:0]  next_read_index;
  logic [15:0] fetched_word;

  assign output_ready    = (fill_count == 9'(READ_DELAY));
  assign next_read_index = write_index + 9'd1 + READ_OFFSET;

  // Stores and fetches come once a byte step, at least eight clocks apart, so they take the port
  // first and the decoder's read-modify-write cycles wait for a free cycle.
  assign decoder_grant = decoder_request && !store_pending && !fetch_pending;

  always_comb begin
    buffer_enable = store_pending || fetch_pending || decoder_request;
    buffer_write  = 1'b0;
    buffer_addr   = decoder_index[8:1];
    buffer_wdata  = {decoder_wdata, decoder_wdata};
    buffer_wmask  = decoder_index[0] ? 16'hFF00 : 16'h00FF;
    if (store_pending) begin
      buffer_write = 1'b1;
      buffer_addr  = store_index[8:1];
      buffer_wdata = {store_byte, store_byte};
      buffer_wmask = store_index[0] ? 16'hFF00 : 16'h00FF;
    end else if (fetch_pending) begin
      buffer_addr = fetch_word;
    end else begin
      buffer_write = decoder_write;
    end
  end

  sram_256x16 u_buffer (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (buffer_enable),
    .write  (buffer_write),
    .addr   (buffer_addr),
    .wdata  (buffer_wdata),
    .wmask  (buffer_wmask),
    .rdata  (buffer_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_pending          <= 1'b0;
      store_index            <= '0;
      store_byte             <= '0;
      fetch_pending          <= 1'b0;
      fetch_word             <= '0;
      fill_count             <= '0;
      fetch_issued           <= 1'b0;
      fetch_returning        <= 1'b0;
      decoder_issued         <= 1'b0;
      decoder_returning      <= 1'b0;
      decoder_lane_issued    <= 1'b0;
      decoder_lane_returning <= 1'b0;
      fetched_word           <= '0;
    end else if (restart) begin
      store_pending     <= 1'b0;
      fetch_pending     <= 1'b0;
      fill_count        <= '0;
      fetch_issued      <= 1'b0;
      fetch_returning   <= 1'b0;
      decoder_issued    <= 1'b0;
      decoder_returning <= 1'b0;
    end else begin
      if (byte_step) begin
        store_pending <= 1'b1;
        store_index   <= write_index;
        store_byte    <= in_byte;
        if (!output_ready) begin
          fill_count <= fill_count + 9'd1;
        end
        fetch_pending <= (output_ready || fill_count == 9'(READ_DELAY - 1)) && !next_read_index[0];
        fetch_word    <= next_read_index[8:1];
      end else if (store_pending) begin
        store_pending <= 1'b0;
      end else if (fetch_pending) begin
        fetch_pending <= 1'b0;
      end

      fetch_issued           <= fetch_pending && !store_pending;
      fetch_returning        <= fetch_issued;
      decoder_issued         <= decoder_grant && !decoder_write;
      decoder_returning      <= decoder_issued;
      decoder_lane_issued    <= decoder_index[0];
      decoder_lane_returning <= decoder_lane_issued;

      if (fetch_returning) begin
        fetched_word <= buffer_rdata;
      end
    end
  end

  // DECODER
  fec_rs_decoder u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .test_mode     (test_mode),
    .std           (std),
    .load          (decoder_load),
    .syndromes     (syndromes),
    .erasures      (erasure_locators),
    .erasure_count (erasure_count),
    .start_index   (offer_start),
    .busy          (decoder_busy),
    .done          (decoder_done),
    .accepted      (decoder_accepted),
    .changed_bytes (decoder_changed),
    .mem_request   (decoder_request),
    .mem_write     (decoder_write),
    .mem_index     (decoder_index),
    .mem_wdata     (decoder_wdata),
    .mem_grant     (decoder_grant),
    .mem_rvalid    (decoder_returning),
    .mem_rdata     (decoder_lane_returning ? buffer_rdata[15:8] : buffer_rdata[7:0])
  );

  // RECORD QUEUE
  logic [8:0] read_index;
  logic       head_due;

  assign read_index = write_index + READ_OFFSET;
  assign head_due   = byte_step && output_ready && (record_count != 3'd0) && (record_start[record_head] == read_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_start    <= '0;
      record_decode   <= '0;
      record_ready    <= '0;
      record_accepted <= '0;
      record_head     <= '0;
      record_tail     <= '0;
      record_count    <= '0;
    end else if (restart) begin
      record_ready <= '0;
      record_head  <= '0;
      record_tail  <= '0;
      record_count <= '0;
    end else begin
      if (abandoning) begin
        record_decode[receive_record] <= 1'b0;
        record_ready[receive_record]  <= 1'b1;
      end

      if (overrun) begin
        record_decode[offer_record] <= 1'b0;
        record_ready[offer_record]  <= 1'b1;
      end

      if (decoder_done) begin
        record_ready[decoder_record]    <= 1'b1;
        record_accepted[decoder_record] <= decoder_accepted;
      end

      if (opening) begin
        record_start[record_tail]    <= write_index;
        record_decode[record_tail]   <= in_decode;
        record_ready[record_tail]    <= !in_decode;
        record_accepted[record_tail] <= 1'b0;
        record_tail                  <= record_tail + 2'd1;
      end

      if (head_due) begin
        record_head <= record_head + 2'd1;
      end

      record_count <= record_count + {2'b0, opening} - {2'b0, head_due};
    end
  end

  // OUTPUT SIDE
  logic [7:0] output_position;
  logic       output_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_byte        <= '0;
      out_start       <= 1'b0;
      out_decoded     <= 1'b0;
      out_accepted    <= 1'b0;
      output_position <= '0;
      output_inside   <= 1'b0;
    end else if (restart) begin
      out_byte      <= '0;
      out_start     <= 1'b0;
      out_decoded   <= 1'b0;
      out_accepted  <= 1'b0;
      output_inside <= 1'b0;
    end else if (byte_step) begin
      if (output_ready) begin
        out_byte <= read_index[0] ? fetched_word[15:8] : fetched_word[7:0];
      end else begin
        out_byte <= 8'h00;
      end

      out_start <= head_due;
      if (head_due) begin
        out_decoded     <= record_decode[record_head];
        out_accepted    <= record_decode[record_head] && record_ready[record_head] && record_accepted[record_head];
        output_position <= 8'd0;
        output_inside   <= 1'b1;
      end else if (output_inside && output_position != last_position) begin
        output_position <= output_position + 8'd1;
      end else begin
        out_decoded   <= 1'b0;
        out_accepted  <= 1'b0;
        output_inside <= 1'b0;
      end
    end
  end

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid    <= 1'b0;
      result_accepted <= 1'b0;
      result_changed  <= 1'b0;
      result_bytes    <= '0;
    end else if (restart) begin
      result_valid <= 1'b0;
    end else begin
      result_valid    <= decoder_done;
      result_accepted <= decoder_accepted;
      result_changed  <= decoder_accepted && (decoder_changed != 5'd0);
      result_bytes    <= decoder_changed;
    end
  end

  // BUDGET CHECKS
  logic fetch_covers_head;

  assign fetch_covers_head = byte_step && (record_count != 3'd0) && (record_start[record_head][8:1] == next_read_index[8:1]) && (output_ready || fill_count == 9'(READ_DELAY - 1));

  always_ff @(posedge clk) begin
    if (rst_n && !restart) begin
      assert (!overrun)
        else $error("fec_rs: codeword completed while the decoder was still busy");
      assert (!(head_due && !record_ready[record_head]))
        else $error("fec_rs: codeword leaves before its decision");
      assert (!(byte_step && in_start && record_count == 3'(RECORDS)))
        else $error("fec_rs: codeword record queue full");
      assert (!(fetch_covers_head && !record_ready[record_head]))
        else $error("fec_rs: first word of a codeword fetched before its decision");
    end
  end

endmodule
