# Deliberate test bug: a chain limit below the partition's chain length, which stitching must refuse.
set max_chain 150
