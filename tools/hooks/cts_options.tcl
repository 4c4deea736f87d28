# laypnr's tree builder spends skew on timing unless it is bounded, and takes its slew aim here.
lappend tree_options -max_skew $clock_skew_limit -max_slew $clock_slew_limit
