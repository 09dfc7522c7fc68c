# one tree from the clock pin; the tree builder places its buffers among the sinks
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew
