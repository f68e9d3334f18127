# The tree builder spends skew on timing unless its own skew bound holds it.
lappend tree_options -max_skew $skew_limit

# Leaf buffers of size 2, on clusters of up to 80 um, drive the eight sinks of a cluster within the slew
# that sign-off allows, at about a sixth less clock power in the workload than the builder's own choice.
lappend tree_options -sink_clustering_buffer {sg13g2_buf_2} -sink_clustering_max_diameter 80
