# tdi_slice, scan capture at 115 MHz
set sdc_mode capture
source sdc/tdi_slice/tdi_slice.sdc
