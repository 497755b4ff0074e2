# ----------------------------------------------------------------------------
# model.tcl    dpd_lane settings of the hand-off timing models
# ----------------------------------------------------------------------------

# Input budget of the lane's views (flow/lib/views.tcl, Input budget): the
# top holds every data pin of a lane to this transition, and the views'
# setup values are measured at it under the lane's derates. On the lane of
# run clean_run_5 at SS the budget and the derates add 57 to 79 ps to the
# setup values of the views in rate A; the library's limit of 320 ps would
# add some 25 ps more to the paths behind a lane's rst_n, and the top's
# repair meets either budget with buffers on the nets to the lanes.
set model_input_transition 150
