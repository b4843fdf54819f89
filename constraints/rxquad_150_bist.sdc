set sdc_mode bist
source [file join [file dirname [info script]] rxquad_150.sdc]
