read_db /work/main/build/txbf/placed.odb
write_def /work/main/runs/images/picture.def
exit
