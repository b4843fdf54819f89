# The 150 MHz grade: the top's constraints of the 135 MHz grade with the sample
# clock at 6.666 ns in the functional and BIST modes. Everything else, the
# port budgets in ns and the 40 ns shift clock included, is the same.
set grade_sample_period 6.666
source [file join [file dirname [info script]] calcorr.sdc]
