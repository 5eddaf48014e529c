// ---------------------------------------------------------------------------
// louise_aqm_tb_config_p8.sv : testbench configuration, 8 profiles
// ---------------------------------------------------------------------------
// The benches also run on netlists, which carry no configuration package, so
// each design description gives them the count in a package of their own.

package louise_aqm_tb_config_pkg;

  localparam int NUM_PROFILES = 8;

endpackage
