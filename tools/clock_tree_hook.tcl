# The tree builder spends skew on timing unless its own skew bound holds it.
lappend tree_options -max_skew $skew_limit
