library(umber_rrs_bad) {
  cell(umber_rrs) {
    pin("ahb_haddr[0]") {
      direction : input;
      timing() {
        related_pin : "hclk";
        timing_type : setup_rising;
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
      }
    }
    pin("ahb_hready") {
      direction : output;
    }
    pin("ahb_hrdata[0]") {
      direction : output;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
      }
    }
    pin("dec_valid[0]") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
      }
    }
  }
}
