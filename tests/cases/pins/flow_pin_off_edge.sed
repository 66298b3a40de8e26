# expect: FLW-0975
# mesh_rdcpl_data[0] lifted 0.5 um off the south edge of the real table
s/^\(mesh_rdcpl_data\[0\]\tinput\tM3\t299\.7450\t\)0\.0185\t/\10.5185\t/
