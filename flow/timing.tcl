# Constraints, for the stages that time the design

# The messages of read_sdc are kept, so that the placement checks can fail on a constraint that matches nothing.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
