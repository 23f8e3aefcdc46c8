# generated file, written by flow/view_hashes.py write /var/cache/gemm-release12/handoff eco/handoff_1.2.hashes
# Hand-off views of release 1.2, as make handoff gathered them in the build of the release run
# at 9b9f3ec (its layouts from make signoff at f825f94, in an empty build folder). In the working build,
# make handoff with the timing views and constraints of 1.2 made again gave the same hash for every view.
# Date lines and tool stamps in a header are left out, and a GDS is hashed by its fingerprint. make
# release-guards compares the hand-off of a rebuild with this file.
# view, kind, lines hashed (of the fingerprint for a GDS), stamp lines removed, sha256
gemm.gds gds 4382 0 26feca76bdc6379ef5a215ded7d7075c5595211735e6adf18a7531659b47304c
gemm.lef lef 4855 1 fa2fb8082706aaff3555781b851981d0000f3b9862b01e8e3094fe3d183c34a9
gemm.v verilog 735463 0 3d4ff1e1bad5a754289798713b2ec45ab7dfc1e0ccc076e6a3c5d9c4294b6ab4
gemm_fast.lib liberty 40698 1 72f9cc3207822f92ea6000af0a84f84110b303bf9d51513f09170db3eda678db
gemm_fast.spef spef 2882962 2 6a9fc1d76816130fbb8a8a2ffa395a7ccfc08f8300c2783dfa073928100be94d
gemm_func.sdc sdc 1799 2 457267d91d0f86f91041f756203289a894e88c4f391bac2e32bc4f714e1f08d2
gemm_pin_order.csv text 589 0 d60313bd6a487997d9e2f5f301771650db5263d5f1808fd15a7bb539f8521616
gemm_scan_chains.txt text 16 0 3da01afd46c1de51e1fd149e91166560280a31480edf5332f9d8bef73c27dd48
gemm_shift.sdc sdc 1799 2 637d47270c898c3d4af45a7c55bf03359f466bb37d7f99255e6789ffd8272279
gemm_slow.lib liberty 40148 1 70178ff5ef34d82b6918132de90ff18e9f120e21b55704824691a923dd9dbb8c
gemm_slow.spef spef 2882962 2 6a9fc1d76816130fbb8a8a2ffa395a7ccfc08f8300c2783dfa073928100be94d
gemm_tile.lef lef 3601 1 4b21b26c1615a8b50df6a458e33b6a87c30496c8583b858f2f777166c25da6ab
gemm_tile.v verilog 123260 0 4ba3753de387f44749642315c292629dcd86c09dda42505143c506daa3b0508b
gemm_tile_fast.lib liberty 33253 1 009d9cf040d7f5a42ae44301f5ff8c9ceb59dcded6dcc7348789acf05f849c99
gemm_tile_fast.spef spef 632289 2 d461c186a866f741fcd234ebb6afbc04040625b6769959464de9d9cadc839b22
gemm_tile_pin_order.csv text 442 0 2140b79c0be6d84504910c01d34c81978f5a1abc0c4ad11e570bbfa659dfc910
gemm_tile_slow.lib liberty 31466 1 7844eb21b4d665000f0c55eb16fa9b4e5baf6624f9b08249e41c25b66bd2ed79
gemm_tile_slow.spef spef 632289 2 d461c186a866f741fcd234ebb6afbc04040625b6769959464de9d9cadc839b22
gemm_tile_typical.lib liberty 32649 1 39c0731f9662b0f2d38463127141ab69335cfe63a87181aba6918227f1936f16
gemm_tile_typical.spef spef 632289 2 d461c186a866f741fcd234ebb6afbc04040625b6769959464de9d9cadc839b22
gemm_typical.lib liberty 40971 1 a6358321759b7687d2e55a089e562b81145494d4492e4cb048b4e16e284cb7f3
gemm_typical.spef spef 2882962 2 6a9fc1d76816130fbb8a8a2ffa395a7ccfc08f8300c2783dfa073928100be94d
