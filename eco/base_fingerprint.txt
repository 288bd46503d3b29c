# written by scripts/eco/base_check.py fingerprint from release 1.3's top, build/corr_top/eco.def of run R10 (sha256 bce23678a3aea81156a98357f3d7a7a6dce1bbbeb15ea8bf8447849b86faa21f)
# 92814 cells in 136 rows: row y (database units), cells, digest of 'name master x y orientation' sorted
3780 2 f13fb3d9798c2fc3111ccec9
812700 44 40968dc291efe5e28875beed
816480 1056 d400df7527c9202d03c1d1ec
820260 764 7976de73b53870d9fa7e9b60
822700 1 7d98444f85e2b6d09aafa20b
824040 898 caefcf4be56459b7764d37a6
827820 799 f76b276463ba542f12e9e7e8
831600 883 98489748b789b551a1286345
835380 856 6090aeff8f6c1940c38adf31
839160 915 7ed9b382c86e3575ade7226b
842940 887 891f2c7e644a90fe8cf4c53a
846720 925 0f62880f71c2822e73084bdb
850500 954 c0f2b4822f6b0dff51e083f6
854280 878 11b0fc0684158dacd19c3c5f
858060 947 c0cc91d7a279ee96e01712de
861840 949 760860ed61619b4d9271be71
865620 704 151bc53221389db8005bf167
869400 740 3b9a13083e77ce67f4227890
872700 1 6499bdc49a3e2534222d22b5
873180 705 075eade671b898a40b0216fb
876960 744 98880795981d0616a5cd3cc8
880740 679 78ff62042c89f44a0713cf70
884520 695 df766006a81590deddbcd693
888300 758 3b4c27af25b228f636361f11
892080 717 9098aad063b1011c94bc590d
895860 713 7a2503acd2480b797bf86ba0
899640 748 aa6f40cae95019d01a2b124c
903420 720 1d5ca82804bcc9e69694667b
907200 684 f19daa0c25a6eedfee9e581f
910980 714 4b7d928fd7058ab9925bb674
914760 712 13358d3e71e4f2ddb18c253b
918540 724 bb93e660a75f3d4a543c11a7
922320 683 96645190ad86ff8f5516a904
926100 730 94cd9a711226494c3b4dbb67
929880 707 a118107759a2d4bc6eee30d0
933660 735 5adcdae84a3d314dd4c23787
937440 729 f4f1ee5876a3673ecc8320ec
941220 689 cc268f54d97d0dd06158a0d7
945000 712 d928fbe47367e5fa1db5a328
948780 762 e63015eddf2c071ca60433fd
952560 730 2bd02272b8d11f737e3f8d49
956340 757 eb0205cd90b0eb64561eebce
960120 754 59c2a48925c3f6454a044536
963900 766 d4b204895d3905c178b2de07
967680 726 cc2b157fa25b161e7901fb34
971460 727 45f609565d3a1a7b7563ef0e
975240 741 e92d027921deadf28cc8129f
979020 778 3f75d26f34e2596acb3baa51
982800 759 e02058863958d16aa7da4b94
986580 770 3eff49f2a30a7a3dccda9952
990360 768 52ca7b5bd3615527bd9ebd5f
994140 798 743eb80b3e751e1cd77c71d6
997920 744 5e6ec67a7be2cbcd4757c58f
1001700 689 fe963e78e5ba63b7083dbc76
1005480 702 d582130d756598bed7500f11
1009260 659 e46c1fd7179ff04fc2dd34cf
1013040 510 c48b4ed8cd28c7d34630b0a6
1016820 518 c2acc8ca5cf4e7cbce582de5
1020105 1 246bf86ffd3b08114bd8471a
1020600 572 ece78aeb2abb6b2a5a7ad971
1024380 599 38b7a1f7edb55fee6cf8520a
1028160 605 bc0611ad297382d7b504decf
1031940 635 a15edbb2926889690e5f6987
1035720 702 de1578191bc47245ff61036c
1039500 627 b83010265165cc6248996eae
1043280 615 2633865861938160d2fe02b3
1047060 602 469eef0f5e940ca1a13ba384
1050840 601 0e182eefbef60eb3be5dca3f
1054620 621 df9e56b936bcc861fe324778
1058400 609 28440c45d895b4c9705a3897
1062180 601 9ea23cb3c39939a98de7457c
1065960 613 7e44e69c1598e87de3bd5561
1069740 606 ccd6f87baed49e9bb7458f01
1073520 638 c2a24a8f362cf6709b5a678e
1077300 629 fa954e2e13f94c065917b5a2
1081080 552 0208644e56e9cfac1fa4857b
1084860 593 3db5c92867cb5601a4d2b09d
1088640 647 c4cb74d0e429e4150189b5c9
1092420 464 c807b98f8f4fb067e07ca244
1096200 494 7d42b809e99e8f5d08ba615a
1098540 1 84a9810565b7e067aa590fa9
1099980 650 5f2f1741113c2951840a2535
1103760 690 0b45c78230ab37a84c565adc
1107540 666 52ed86130ea0d1f9a00799c4
1111320 691 108925f4c78fbc3cc57d5c9f
1115100 836 09b100f3e7e362c0e6d02dcf
1118880 696 5735e4f7bb8dc0cb8719b017
1122660 708 db2f43ea2339541c9ce31a1b
1126440 755 a2d35e0e8b20511e5815e3bd
1130220 725 48702542359216c394cc4440
1134000 700 6cfb7ee77c978df59a36d791
1137780 760 170355bd68db35d49a879bc7
1141560 745 26801f6ba11e0ac145f3b87f
1145340 721 75213989d94ebae4546804d3
1149120 751 a5c44a9e43d043e1303b4182
1152900 758 02be847bceeece820693c11b
1156680 740 b3c4f13776b70a5a57b09d49
1160460 722 20ac6acac53266d10da85fb5
1164240 721 c977fa7426761c5ac66c1239
1168020 675 ddb9dd46a03ab671c23f5b5e
1171800 744 0832be6e4875dea78696d6cc
1175580 747 c17a4cd0e7b55081cd7bb60d
1179360 722 66c035f57bba4f6e85c4770f
1183140 666 4d3a4c3905aec67882e780db
1186920 721 5888aaf1a81474e5e4ac9de2
1190700 689 70e1f363314b7a65d7e43a23
1194480 700 6678f86f5e5600e7e1cc7e56
1198260 704 994aa9d8b056ccb91a894272
1202040 737 5a02422312826e032d33a46c
1205820 674 9476de8f50a87241d5bc952f
1209600 668 7fb127e09feff427baed2952
1213380 721 e2847f529ee400959200a03a
1217160 709 df4234dcece3b74f569f2d00
1220940 677 dcf39e3ac2b817334136f8c5
1224720 671 e302d8e238a7072dbc8cb09c
1228500 728 287854826b406095fa2aea72
1232280 632 1575ab5e363eaf62d6c32fe6
1236060 667 3b219e8c1f70eb6375539947
1239840 699 6811f86e7e83470289cb23b6
1243620 626 659ac5fbf065249b7fdf7edc
1247400 847 d82f145115d90b33dae5fe74
1251180 848 96e9dfa288022f918d7deb82
1254960 831 b6bad340a197ebe1d29a3b70
1258740 861 c99cbafc565f785a5655c000
1262520 880 3ce0028afda95a61b2a7040e
1266300 874 e91bae8d421da96bc5d84bc1
1270080 923 3f7f5a4bafaf5b1bb86159f8
1273860 855 db3058536e081640f36bf234
1277640 866 52034d33a7ffef579fe4309b
1281420 850 eee4a89f6365cd23883f8593
1285200 833 aa3dc439e233e037af43f5f7
1288980 770 4e33c10918416c4aba96ade0
1292760 1088 c8da52d892d8b85f0ec405b1
1296540 43 ca3a3885473474534f65faca
1299880 2 b2e7f64a437b088a806a4bc3
2105460 45 8f140b6fd5abee034ad22f5e
