set block [ord::get_db_block]

# FLOATING INPUT
set nand [$block findInst spare_c00_nand2x1_1]
[$block findNet spare_c00_low] setDoNotTouch 0
$nand setDoNotTouch 0
[$nand findITerm A] disconnect
$nand setDoNotTouch 1

# DRIVEN NET
# The inverter's output joins a tie net of its own cluster, which a spare may never drive.
set inverter [$block findInst spare_c01_invx2_1]
set tie_net [$block findNet spare_c01_low]
$inverter setDoNotTouch 0
$tie_net setDoNotTouch 0
[$inverter findITerm Y] connect $tie_net
$inverter setDoNotTouch 1
