set sdc_mode bist
source [file join [file dirname [info script]] calcorr_150.sdc]
