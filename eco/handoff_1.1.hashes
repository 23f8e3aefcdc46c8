# generated file, written by flow/view_hashes.py write build/handoff_1.1 eco/handoff_1.1.hashes
# Hand-off views of release 1.1, made by make handoff-1.1 in a rebuild of release 1.1 whose GDS of both
# levels matches eco/gemm_1.1.fingerprint and eco/gemm_tile_1.1.fingerprint. The target repeats the hand-off
# recipe of da9143e, and no view script has changed since that commit. The views that release 1.1 handed
# over were not at hand, so these hashes rest on the rebuild. Date lines and tool stamps in a header are
# left out, and a GDS is hashed by its fingerprint. make release-guards compares the hand-off of a rebuild
# with this file.
# view, kind, lines hashed (of the fingerprint for a GDS), stamp lines removed, sha256
gemm.gds gds 4382 0 4a34b8654c5c89564b91ca2019837656138e49c12b57f3bfaee4fc368e0c11e3
gemm.lef lef 4855 1 7ad961c59c3431b9b31def3988b8988bf48208bef3a96be7c4548ddc23aca32d
gemm.v verilog 735447 0 e6f65d3921f44a37880764673580d1925dba30fa9a8ed23d835386a20cf7cf3b
gemm_fast.lib liberty 40698 1 84e38b2dd85fdeaaa533a691fedbb242406e01e9e8da97e445baa13aac054253
gemm_fast.spef spef 2882612 2 e6c35f5c790028ee2c69d65b4c129469ee93e68186283caafc08e955d7239a55
gemm_func.sdc sdc 1799 2 457267d91d0f86f91041f756203289a894e88c4f391bac2e32bc4f714e1f08d2
gemm_pin_order.csv text 589 0 9a2ad547880cfdff72fee6fc4897f105526d9034c8e648bcfe8c098a754cdb09
gemm_scan_chains.txt text 16 0 3da01afd46c1de51e1fd149e91166560280a31480edf5332f9d8bef73c27dd48
gemm_shift.sdc sdc 1799 2 637d47270c898c3d4af45a7c55bf03359f466bb37d7f99255e6789ffd8272279
gemm_slow.lib liberty 40148 1 bd49220d363ec9f7065187d328bc5d764b748ae036ff4a21e95d08b1597f912a
gemm_slow.spef spef 2882612 2 e6c35f5c790028ee2c69d65b4c129469ee93e68186283caafc08e955d7239a55
gemm_tile.lef lef 3601 1 4b21b26c1615a8b50df6a458e33b6a87c30496c8583b858f2f777166c25da6ab
gemm_tile.v verilog 123260 0 4ba3753de387f44749642315c292629dcd86c09dda42505143c506daa3b0508b
gemm_tile_fast.lib liberty 33253 1 009d9cf040d7f5a42ae44301f5ff8c9ceb59dcded6dcc7348789acf05f849c99
gemm_tile_fast.spef spef 632289 2 d461c186a866f741fcd234ebb6afbc04040625b6769959464de9d9cadc839b22
gemm_tile_pin_order.csv text 442 0 2140b79c0be6d84504910c01d34c81978f5a1abc0c4ad11e570bbfa659dfc910
gemm_tile_slow.lib liberty 31466 1 7844eb21b4d665000f0c55eb16fa9b4e5baf6624f9b08249e41c25b66bd2ed79
gemm_tile_slow.spef spef 632289 2 d461c186a866f741fcd234ebb6afbc04040625b6769959464de9d9cadc839b22
gemm_tile_typical.lib liberty 32649 1 39c0731f9662b0f2d38463127141ab69335cfe63a87181aba6918227f1936f16
gemm_tile_typical.spef spef 632289 2 d461c186a866f741fcd234ebb6afbc04040625b6769959464de9d9cadc839b22
gemm_typical.lib liberty 40971 1 eeb6514fbcdd1d70f47e9f02c5f6a5a54aaf53542e82cbdfd092dafefa86ee0c
gemm_typical.spef spef 2882612 2 e6c35f5c790028ee2c69d65b4c129469ee93e68186283caafc08e955d7239a55
