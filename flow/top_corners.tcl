# Libraries at the slow and fast corners, with the partition's view of each

source flow/corners.tcl

read_lef $::env(BLOCK_LEF)
foreach corner {SS FF} {
    read_liberty -corner $corner $::env(BLOCK_LIB_$corner)
}
