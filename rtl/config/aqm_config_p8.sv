// ---------------------------------------------------------------------------
// aqm_config_p8.sv : configuration package of Louise-AQM, 8 profiles
// ---------------------------------------------------------------------------
// Release 2.0's configuration: eight profiles in the shared profile table.
// Each configuration's design description lists one of the configuration
// packages first; the top level and the benches take the profile count from
// it (Louise-AQM Specification, section 15.1).

package aqm_config_pkg;

  localparam int NUM_PROFILES = 8;

endpackage
