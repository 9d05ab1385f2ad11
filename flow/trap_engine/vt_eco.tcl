# Threshold-voltage ECO settings of the trapping engine, release 1.3 on the routed release 1.2 layout

# guards
# An endpoint at or above its soft floor must stay there. One already below it may lose up to the
# allowance, but not below the hard floor, and one already below that keeps its 1.2 slack. In func
# the hard setup floor is the 1.2 worst (+35.0 ps at SS). The hold floors hold at every corner in
# both modes, since an RVT register needs more D hold at TT than at FF, and the hard one leaves
# 0.3 ps above the 1.2 worst (+1.2 ps at FF) for the gap between the stage's timing and sign-off's.
#   mode side {soft hard allowance} in ps
set vt_floors {
  func  {max {36.0 35.0 0.5} min {3.0 1.5 0.5}}
  shift {max {5450.0 5450.0 0.0} min {3.0 1.5 0.5}}
}
# a slack within this of its allowed value passes
set vt_slack_tolerance_ps 0.01

# cells kept as they are
# The clock network keeps its skew, and the 1.1 spares and version ties stay as a later
# metal-only fix planned them. Physical and tie cells have no twin worth taking.
set vt_kept_names {spare_* u_reg_port.g_version*}
set vt_kept_masters {TAPCELL* FILLER* DECAP* TIEHI* TIELO* ICG* fakeram*}

# batches, slack first
set vt_logic_batch 2500
set vt_undo_rounds 12
