set sdc_mode shift
source [file join [file dirname [info script]] calcorr_150.sdc]
