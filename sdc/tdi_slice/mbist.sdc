# tdi_slice, MBIST at 115 MHz
set sdc_mode mbist
source sdc/tdi_slice/tdi_slice.sdc
