# Scripts ahead of global placement, in the order of SNCP_PRE_GLOBAL_PLACE
foreach script $::env(SNCP_PRE_GLOBAL_PLACE) {
  source $script
}
