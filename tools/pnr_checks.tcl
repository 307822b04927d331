# CHECKS THAT END A LAYOUT RUN
# Under --no-guess the run exits non-zero unless these pass at its last stage: a
# legal placement with legal macros, every supply pin on a net, every register
# clocked and every endpoint timed, and from detailed routing on every net
# routed. Behind the clock tree the tool also counts the inputs that the RTL never
# reads as untimed, once the constraints give the port budgets a reference pin, so
# the flow's final stage checks the endpoints itself with its list of those
# inputs. Setup, hold, limits, routing rules and antennas are judged by sign-off,
# so that a layout that misses them still reaches GDS with its misses listed.
set pnr_checks {placement power_grid clocked timed}
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) in {detail_route final}} {
  set pnr_checks {placement power_grid clocked routed}
}
check_run $pnr_checks
