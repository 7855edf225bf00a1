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

  function automatic int deint_latency(input int branch);
    return (INTERLEAVE_DEPTH - 1 - branch) * INTERLEAVE_DEPTH * INTERLEAVE_CELL + 1;
  endfunction

  function automatic int reint_latency(input int branch);
    return branch * INTERLEAVE_DEPTH * INTERLEAVE_CELL + 1;
  endfunction

endpackage
