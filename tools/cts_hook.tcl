# Clock tree options of laypnr

# Bound the skew of the tree, because laypnr's tree builder otherwise spends
# skew on timing. At 150 ps it balances the flops to about 80 ps.
lappend cts_options -max_skew 0.15
