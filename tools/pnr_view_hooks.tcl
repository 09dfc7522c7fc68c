# Hooks of the sessions that write a partition's abstract and timing views. The layout's database
# keeps the steps' sign-off aim, so it is ended here and the views are timed as the sign-off
# timer reads the partition.
proc hook_views {} {
    set_signoff_aim -off
}
