# timing endpoints at most the given number of cells behind the given ports or pins
proc fanout_endpoints {from levels} {
  get_fanout -from $from -levels $levels -endpoints_only
}
