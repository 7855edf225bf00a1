// Design constants shared by every unit of the decoder.
package fec_pkg;

  // TRELLIS AND VITERBI
  localparam int VITERBI_LATENCY = 320;
  localparam int TRACEBACK_DEPTH = 128;
  localparam int DECODE_BLOCK    = 96;
  localparam int METRIC_WIDTH    = 10;
  localparam int PIN_PENALTY     = 32;

  // BYTE PATH LATENCIES
  localparam int ASSEMBLY_LATENCY = 8;      // steps
  localparam int RS_LATENCY       = 408;    // byte periods
  localparam int PIN_LATENCY      = 8;      // steps
  localparam int ERASURE_DELAY    = 42;     // byte periods
  localparam int INTERLEAVE_DEPTH = 12;
  localparam int INTERLEAVE_CELL  = 17;
  localparam int INTERLEAVE_BYTES = 2244;   // deinterleave plus reinterleave, byte periods

  // DELAY LINE
  localparam int DELAY_BYTES = 2696;
  localparam int DELAY_STEPS = 8 * DELAY_BYTES;

  // FRAMING
  localparam int DVBS_CODEWORD   = 204;
  localparam int DSS_CODEWORD    = 146;
  localparam int DVBS_SUPERFRAME = 1632;
  localparam int DSS_SUPERFRAME  = 876;
  localparam int LOSS_SUPERFRAMES = 6;     // of uncorrectable pass 1 codewords that drop a lock

  // NODE TEST
  localparam int NODE_WAIT       = 64;     // steps
  localparam int NODE_LAG        = 2;      // steps from a step to its state-0 metric
  localparam int NODE_WINDOW_R12 = 512;
  localparam int NODE_WINDOW_R23 = 1024;
  localparam int NODE_WINDOW_R34 = 2048;
  localparam int NODE_WINDOW_R56 = 4096;
  localparam int NODE_WINDOW_R78 = 4096;
  localparam int NODE_WINDOW_R67 = 4096;
  localparam int NODE_SCALE_R12  = 30;     // quarters of NODE_THRESHOLD - 512
  localparam int NODE_SCALE_R23  = 25;
  localparam int NODE_SCALE_R34  = 27;
  localparam int NODE_SCALE_R56  = 24;
  localparam int NODE_SCALE_R78  = 14;
  localparam int NODE_SCALE_R67  = 18;

  function automatic int deint_latency(input int branch);
    return (INTERLEAVE_DEPTH - 1 - branch) * INTERLEAVE_DEPTH * INTERLEAVE_CELL + 1;
  endfunction

  function automatic int reint_latency(input int branch);
    return branch * INTERLEAVE_DEPTH * INTERLEAVE_CELL + 1;
  endfunction

endpackage
