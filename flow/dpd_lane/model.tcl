# ----------------------------------------------------------------------------
# model.tcl    dpd_lane settings of the hand-off timing models
# ----------------------------------------------------------------------------

# Input budget of the lane's views (flow/lib/views.tcl, Input budget): the
# top holds every data pin of a lane to this transition, and the views'
# setup and hold tables, measured under the lane's derates, reach up to it.
# On the lane of run clean_run_5 at SS the budget's edge adds some 28 ps to
# the setup of the paths behind rst_n, against some 47 ps at the library's
# 320 ps limit, and the top's repair meets it with buffers on the nets to
# the lanes.
set model_input_transition 150
