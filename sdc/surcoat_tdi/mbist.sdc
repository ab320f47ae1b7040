# surcoat_tdi, MBIST at 115 MHz
set sdc_mode mbist
source sdc/surcoat_tdi/surcoat_tdi.sdc
