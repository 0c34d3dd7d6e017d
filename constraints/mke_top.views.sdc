# MKE top constraints for the hand-off timing views
# The top's own constraints without the driving cells at the inputs.

set sdc_for_views 1
source [file join [file dirname [info script]] mke_top.sdc]
