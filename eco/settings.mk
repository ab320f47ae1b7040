# Settings of the ECO's patch and repair stages, which key on this file

# Patch: chain share, fanout and the distance at which a reused signal gets a buffer
ECO_CHAIN_SHARE := 8
ECO_MAX_FANOUT := 8
# A reused signal whose driver lies further from its new loads reaches them through a buffer
ECO_NEAR := 50

# Repair on the extracted wires
# The setup margin lies above release 1.1's worst slack (0.235 ns), so that the repair also
# restores a frozen path that the ECO slowed, where the ECO's own cells and nets can do it.
# Frozen paths it can't reach stay as they are: the repair could not mend release 1.1's worst
# path (0.216 against 0.235 ns), whose buffer net ran beside a new 3 mm wire, until the copied
# gates were placed beside their far inputs (eco/patch.tcl, places).
ECO_REPAIR_SETUP_MARGIN := 0.3
ECO_REPAIR_HOLD_MARGIN := 0.05
