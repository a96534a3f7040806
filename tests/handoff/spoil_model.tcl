# the model writer's output is spoiled by HANDOFF_MODEL_SPOIL before the
# view's clock tree paths are written into it
rename write_timing_model write_timing_model_kit
proc write_timing_model {args} {
  uplevel 1 write_timing_model_kit $args
  set model [lindex $args end]
  exec {*}$::env(HANDOFF_MODEL_SPOIL) $model $model.spoiled
  file rename -force $model.spoiled $model
}
source scripts/handoff_views.tcl
