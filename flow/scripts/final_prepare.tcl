# The M8 and M9 rows of the generated RC table are applied again, because the platform gives those layers no
# resistance and the drop analysis of the final report then stops on their straps (PSM-0021).
set file [open $::env(LAYER_PARASITICS_FILE)]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -layer M[89] } $line]} { eval $line }
}
close $file
