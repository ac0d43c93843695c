# Activity of one time window of a dump, for flow/power.tcl
# The router reads the dump's nets over the window alone; the caller sets
# scope, vcd, from_ps and to_ps.
read_vcd -scope $scope -nets -begin_time $from_ps -end_time $to_ps $vcd
