# Bring the rule's Metal4 spacing down to the layer minimum
set layer [[ord::get_db_tech] findLayer Metal4]
set rule [[[ord::get_db_block] findNonDefaultRule clock_trunk] getLayerRule $layer]
$rule setSpacing [$layer getSpacing]
