# surcoat_tdi, scan capture at 115 MHz
set sdc_mode capture
source sdc/surcoat_tdi/surcoat_tdi.sdc
