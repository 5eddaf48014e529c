// ---------------------------------------------------------------------------
// aqm_config_p16.sv : configuration package of Louise-AQM, 16 profiles
// ---------------------------------------------------------------------------
// The 16-profile derivative: sixteen profiles in the shared profile table.
// Each configuration's design description lists one of the configuration
// packages first; the top level and the benches take the profile count from
// it (Louise-AQM Specification, section 15.1).

package aqm_config_pkg;

  localparam int NUM_PROFILES = 16;

endpackage
