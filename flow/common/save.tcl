# ----------------------------------------------------------------------------
# save.tcl : write a stage's database and DEF
# ----------------------------------------------------------------------------

write_db  $build/$stage.odb
write_def $build/$stage.def
