uplevel #0 {
  source $::env(LAF_ROOT)/flow/tech/tech.tcl
  source $::env(LAF_ROOT)/flow/lib/laf.tcl
}
