# Release 1.0.1 (run R6): final database, netlist and DEF of each level
# (sha1sum, paths under build/flow). Written from R6's build, compared by
# eco/start_check.sh before the ECO starts.
b3c11a4503f40b192520c904edda5ab6fbc3a880  vlsu_slice/results/asap7/vlsu_slice/base/6_final.odb
af253b512a6a54d26f0ff6b945b8b5b28c500605  vlsu_slice/results/asap7/vlsu_slice/base/6_final.v
c1e6fb78c55268a758470f85d91de9be4c8d8e8e  vlsu_slice/results/asap7/vlsu_slice/base/6_final.def
b15172040c13d97bd75bc0c1582301a0bdf58d99  vlsu_center/results/asap7/vlsu_center/base/6_final.odb
6e8dd7090315282af5aa95b65211336d5e0b3a27  vlsu_center/results/asap7/vlsu_center/base/6_final.v
4521176692924993a7a22c6c25ab0bc7b40a38d7  vlsu_center/results/asap7/vlsu_center/base/6_final.def
1aa54dc3ad9551564596d5d1eb5ea611e2ca4901  vlsu/results/asap7/vlsu/base/6_final.odb
474df56dfad54f01d40e01b6a7b8585727fa5c7c  vlsu/results/asap7/vlsu/base/6_final.v
e9013de865b1f14d41491f0466eec58c2409fce1  vlsu/results/asap7/vlsu/base/6_final.def
