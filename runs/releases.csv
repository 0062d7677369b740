release,tag,commit,record
1.0,v1.0,b16f67a06d225a001c5ceabfc2bfec877d1f4f8f,runs/2026-12-21_release.rst
1.1,v1.1,dc0e1adc12bdebfba5cae4f73a687d524eb1470e,runs/2026-12-21_release_1_1.rst
1.2,v1.2,e614a873deae2f583cecb4f69ebbf954c0859218,runs/2026-12-21_release_1_2.rst
2.0,v2.0,70ef69f700cc97100ac002888e39079cd7d19259,runs/2026-12-22_release_2_0.rst
2.1,v2.1,735c39d5e68b2ff8c3401652baf16230e57ab1bf,runs/2026-12-23_release_2_1.rst
2.2,v2.2,2f8776a62eb51346ae50e2fb873e29099da9be69,runs/2026-12-23_release_2_2.rst
2.3,v2.3,4597299ba5b3b3d81476c2ef27b08e16ead2fde2,runs/2026-12-26_release_2_3.rst
