# CHECKS THAT END A LAYOUT RUN
# Under --no-guess the run exits non-zero unless these pass at its last stage: a
# legal placement with legal macros, every supply pin on a net, every register
# clocked and every endpoint timed. Setup, hold and limits are judged later, after
# the clock tree, so they are left out here.
check_run {placement power_grid clocked timed}
