// One trellis butterfly: add-compare-select for states j and j+32, pin override and survivor segments.
module fec_viterbi_butterfly (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic [9:0] metric_even,   // old state 2j
  input  logic [9:0] metric_odd,    // old state 2j+1
  input  logic [3:0] branch_even,   // 2j to j, also 2j+1 to j+32
  input  logic [3:0] branch_odd,    // 2j+1 to j, also 2j to j+32
  input  logic [4:0] branch_lead,   // branch_even minus branch_odd
  input  logic       pin_low,       // state j contradicts the pin
  input  logic       pin_high,      // state j+32 contradicts the pin
  input  logic [7:0] segment_even,
  input  logic [7:0] segment_odd,
  output logic [9:0] metric_low,    // new state j
  output logic [9:0] metric_high,   // new state j+32
  output logic [7:0] segment_low,
  output logic [7:0] segment_high
);

  localparam logic [9:0] PENALTY = 10'(fec_pkg::PIN_PENALTY);

  logic [9:0] even_low;
  logic [9:0] odd_low;
  logic [9:0] even_high;
  logic [9:0] odd_high;
  logic [9:0] lead_low;
  logic [9:0] lead_high;
  logic       odd_wins_low;
  logic       odd_wins_high;
  logic [9:0] survivor_low;
  logic [9:0] survivor_high;
  logic [9:0] penalized_low;
  logic [9:0] penalized_high;
  logic       decision_low;
  logic       decision_high;
  logic [9:0] next_low;
  logic [9:0] next_high;

  // CANDIDATES
  assign even_low  = metric_even + 10'(branch_even);
  assign odd_low   = metric_odd + 10'(branch_odd);
  assign even_high = metric_even + 10'(branch_odd);
  assign odd_high  = metric_odd + 10'(branch_even);

  // COMPARE
  // The lead is the even candidate minus the odd one, minus 1, formed from the old metrics and the
  // registered branch difference so that the compare does not wait for the candidate sums. The odd
  // candidate wins when the lead is not negative. That equals a signed difference above 0 everywhere
  // but at a difference of exactly 512, which the metric spread of at most 6 * (14 + 32) never reaches.
  assign lead_low  = metric_even + ~metric_odd + {{5{branch_lead[4]}}, branch_lead};
  assign lead_high = metric_even + ~metric_odd - {{5{branch_lead[4]}}, branch_lead};

  assign odd_wins_low  = !lead_low[9];
  assign odd_wins_high = !lead_high[9];

  // SELECT
  assign survivor_low   = odd_wins_low ? odd_low : even_low;
  assign survivor_high  = odd_wins_high ? odd_high : even_high;
  assign penalized_low  = survivor_low + PENALTY;
  assign penalized_high = survivor_high + PENALTY;

  // PIN OVERRIDE
  assign decision_low  = pin_low ? odd_wins_high : odd_wins_low;
  assign decision_high = pin_high ? odd_wins_low : odd_wins_high;
  assign next_low      = pin_low ? penalized_high : survivor_low;
  assign next_high     = pin_high ? penalized_low : survivor_high;

  // METRICS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_low  <= '0;
      metric_high <= '0;
    end else if (restart) begin
      metric_low  <= '0;
      metric_high <= '0;
    end else begin
      metric_low  <= next_low;
      metric_high <= next_high;
    end
  end

  // REGISTER EXCHANGE
  // Segments are not cleared on restart because eight steps replace every bit before the first write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_low  <= '0;
      segment_high <= '0;
    end else begin
      segment_low  <= {decision_low ? segment_odd[6:0] : segment_even[6:0], decision_low};
      segment_high <= {decision_high ? segment_odd[6:0] : segment_even[6:0], decision_high};
    end
  end

  spread_bound : assert property (@(posedge clk) disable iff (!rst_n || restart)
                                  lead_low != 10'd511 && lead_high != 10'd511)
    else $error("candidate difference of 512: the metric spread bound was broken");

endmodule
