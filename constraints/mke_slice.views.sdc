# MKE slice constraints for the timing views
# The slice's own constraints without the driving cells at the inputs.

set sdc_for_views 1
source [file join [file dirname [info script]] mke_slice.sdc]
