# Routed databases, synthesis netlists and stage stamps of releases 1.2 (sedge_rad) and 1.3 (sedge_rad_1g1).
# make base-check holds a rebuilt grade to them before an ECO starts from it (sha256sum --check).
71d8e304646ae192a92ee535622126c2a472914e219c85b4ab504fca9b7c4d0e  build/sedge_rad/6_final.def
e39daae522d38cf4d1dd87de76b83b213f7858277474df6c8675470647d34030  build/sedge_rad/1_synth.v
6f390b72d77b6b13cff660c8b4a55439561ba3f710d87b4d725a23fcd521ce77  build/sedge_rad/stamps/synth.hash
a562e95ba3682fae7c55cefa7d4d2dcb46049d59686fb1968e22e9f1dd3fbf40  build/sedge_rad/stamps/2_1_floorplan.hash
a75a1c59d740f6c973d2685cc9e4f9975182bf44e11cb97702d469236d6988c2  build/sedge_rad/stamps/2_2_scan_swap.hash
e2f3ca4631940c4c6a52b84d3a43caadf9ab6b06b7f8d2997638fbf760d1a54f  build/sedge_rad/stamps/3_1_prestitch.hash
4373b3c191ff6433ed57076b55971a3f8e5776a8bbd4dee37e56b6d4af7f761b  build/sedge_rad/stamps/3_2_stitch.hash
825c78c88563d6fef018cc3e89156b72615698a116c167258cf4c39ee7bdfa89  build/sedge_rad/stamps/3_place.hash
e8d465eb46563b703a1f88d9a5a1baeeeb4e9d0e2d629e0c40898dc37255e798  build/sedge_rad/stamps/4_1_cts.hash
cb2c504a5596ee5d542010ebf51e9fc7015d2c14c3eeb26691c396710b266f8b  build/sedge_rad/stamps/4_cts.hash
b0d059c276e5c3f769dc333ec52e2e02f80460ad3f2caaada2a544f7fbdc05da  build/sedge_rad/stamps/5_1_grt.hash
b9b0c4e8bd9631f8a8efc72bd8d5856b556ce2c1d1c0acb9a7bce2e32adfd4cd  build/sedge_rad/stamps/5_route.hash
7876f8bbb49dbd5e643e85b42364b1084656b04e645ac66cf903823674ae13f9  build/sedge_rad/stamps/6_final.hash
f881c76a0ca5e914c58042bc91a93716b40e831c67729d5703d53f6457b7cf3f  build/sedge_rad_1g1/6_final.def
1313e5a1d9ff5465edf27d41c939ac5dccbee3f837872b8d2564c83f5dfd83af  build/sedge_rad_1g1/1_synth.v
5b5481a641980323e33ecc3fbe37a6f26311b8e48319f81e655f7ec6b976a02d  build/sedge_rad_1g1/stamps/synth.hash
5f5a19592c43c916bc19da41ba24bae7faca715a51ef832adf45a0c93f405de9  build/sedge_rad_1g1/stamps/2_1_floorplan.hash
2dd5c2064d3fa91b353e2dd3b7c5dd2c85889ed7bcddf3bf5ef92ed31f69f487  build/sedge_rad_1g1/stamps/2_2_scan_swap.hash
6e69831a0df4ad7f54cf74cebd6f4197b0eb5e35386f3ba1ab9cfeb7baaf1cf2  build/sedge_rad_1g1/stamps/3_1_prestitch.hash
35cd0800f58e59afc26fb09744cbcd1dc1c144054b6756ac3754dfafffb1cf4f  build/sedge_rad_1g1/stamps/3_2_stitch.hash
89f1b1c8ddb1afa30124f4bfa48b2088d76fb88b9f77e5ba0f061b41ebc754ea  build/sedge_rad_1g1/stamps/3_place.hash
acbbdc5459a87a1c24a16181c505d8c29300804d2bec6262d0f2ec06807cc626  build/sedge_rad_1g1/stamps/4_1_cts.hash
dae4f2c343a53aa3986f2a3294ebef11311b42207da9474f10c13b16c28ac6b0  build/sedge_rad_1g1/stamps/4_cts.hash
cc03ffdceaa8ad99c00601e7f5d5cb9041a6b25e5954c9fe008bc30428eb9b92  build/sedge_rad_1g1/stamps/5_1_grt.hash
ca268034e1a05a6d3ca40ebbe30162cd3f7c4223034bc78ee9f9e4b58c4738e9  build/sedge_rad_1g1/stamps/5_route.hash
9774cd250a53398c11e500662612033804f4ae99d9985cc088a4e6aee96dc1e4  build/sedge_rad_1g1/stamps/6_final.hash
# Routed databases of release 1.4 (sedge_rad_eco1, sedge_rad_1g1_eco1), from its release run. ECO 2 starts from
# them. The GDS carries its write time, so it is held by an XOR of every layer instead (make gds-xor).
7d502a31d2b1e60adb9cfdec068b6b09b462f60d3f6ce0ef665cd6fd32196771  build/sedge_rad_eco1/6_final.def
e3feaf0e47b9a84843da2046035c1146a15685b8c02c848475513ece800d12dc  build/sedge_rad_1g1_eco1/6_final.def
# Routed databases of release 1.5 (sedge_rad_eco2, sedge_rad_1g1_eco2), from its release run. ECO 3 starts from
# them.
2b4bf9adb0692776f29480f0a2a6c03870e7f86c2b9d3508d3234e1c7baf6407  build/sedge_rad_eco2/6_final.def
dcf52dc2a5497f109172a05da978dd2c7b6fcf49d1c5d62ae9144b7aaaa689dc  build/sedge_rad_1g1_eco2/6_final.def
# Routed databases of release 1.6 (sedge_rad_eco3, sedge_rad_1g1_eco3), from its release run.
33d5888f4d33d653258132bb204503c1e70c2ccd739815cc9d4f364e060c36c7  build/sedge_rad_eco3/6_final.def
91b9a626ef94f4bfc44325697c750b4e10ef129bdb59dca917e2bbaba2b0e34e  build/sedge_rad_1g1_eco3/6_final.def
