# Bank 0 in R0, so its pins face the west boundary
set inst [bank 0]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation {*}$location
$inst setPlacementStatus FIRM
