module abstract_trial_chip (
  input  core_clock,
  input  pll_reference,
  output pll_clock,
  input  chip_epoch,
  input  observation_clock,
  input  scan_en,
  output dac_i_0
);

  wire [13:0] dac_word;

  assign dac_i_0 = dac_word[0];

  pll_standin pll (
    .reference(pll_reference),
    .clock(pll_clock)
  );

  tributary modulator (
    .clk_core(core_clock),
    .chip_epoch(chip_epoch),
    .clk_obs(observation_clock),
    .scan_en(scan_en),
    .dac_i(dac_word)
  );

endmodule
