module crossing_design (
  input  logic       clk_core,
  input  logic       clk_word_left,
  input  logic       rst_n,
  input  logic [3:0] setting_in,
  input  logic       event_in,
  output logic [3:0] setting_word,
  output logic       event_pulse,
  output logic [3:0] status_core,
  output logic       spare
);

  // core settings into the word domain
  logic [3:0] setting;

  always_ff @(posedge clk_core)
    setting <= setting_in;

  sync_bit #(.WIDTH(4)) settings_sync (
    .clk(clk_word_left),
    .enable(1'b1),
    .d(setting),
    .q(setting_word)
  );

  // word events and a held status into the core
  logic event_toggle;
  logic [3:0] status_launch;

  always_ff @(posedge clk_word_left)
    if (event_in)
      event_toggle <= !event_toggle;

  (* crossing = "launch" *) always_ff @(posedge clk_word_left)
    if (event_in)
      status_launch <= setting_word;

  sync_toggle event_sync (
    .clk(clk_core),
    .rst_n,
    .toggle_in(event_toggle),
    .pulse(event_pulse)
  );

  always_ff @(posedge clk_core)
    if (event_pulse)
      status_core <= status_launch;

`ifdef PLANTED
  // a core level taken straight into the word domain
  always_ff @(posedge clk_word_left)
    spare <= event_pulse;
`else
  assign spare = 1'b0;
`endif

endmodule
