# A checkpoint of the database for the repeatability probe (tests/repeat/make_grt_probe.py):
# the MD5 of its DEF without the header's date and comments, and of its route guides
proc moc_checkpoint {label} {
  set def $::moc_build/checkpoint_$label.def
  write_def $def
  set def_sum [lindex [exec sh -c "grep -v '^DATE\\|^# ' $def | md5sum"] 0]
  file delete $def
  set guide $::moc_build/checkpoint_$label.guide
  write_guides $guide
  set guide_sum [lindex [exec md5sum $guide] 0]
  file delete $guide
  puts "CHECKPOINT $label t=[clock seconds] def=$def_sum guides=$guide_sum"
}
