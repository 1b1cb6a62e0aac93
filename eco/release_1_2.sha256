# =============================================================================
# release_1_2.sha256 -- release 1.2's databases and netlist, run P24
# =============================================================================
# SHA-256 of release 1.2's built files (commit 16a1005, run P24), named
# under build/jargeau_pwm. The metal-only stage, eco/11_meco.tcl, starts
# only from the kit-update ECO database and netlist listed here.
2694261997d61086c0bab8856ddbdf5a10c23f15325bfa420d7e0daf9522ed34  eco/10_eco.odb
26668061280349ec11791b06bcbcab46154cc17000adb6227a5aa0c6f8172b80  eco/10_eco.v
9f5d8ca1eef6f734bf8600fb783428566c211a54348a8ca2d6c6d68889529d3b  9_final.odb
