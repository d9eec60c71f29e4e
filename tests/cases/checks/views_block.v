// Ports of the stand-in block for the views read-back self-test
module sedge_rad (clk_core, sample_valid, sym_valid);
  input clk_core;
  input sample_valid;
  output sym_valid;
endmodule
