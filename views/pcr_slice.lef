# written by make views from flow/views.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pcr_slice
  FOREIGN pcr_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 1097.76 BY 1508.22 ;
  PIN bucket_seen[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.177000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.877500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.706800 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  761.18 0 761.38 0.72 ;
    END
  END bucket_seen[0]
  PIN bucket_seen[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  754.46 0 754.66 0.72 ;
    END
  END bucket_seen[1]
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.706800 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  683.42 0 683.62 0.72 ;
    END
  END busy
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.203775 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 13.753000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.936000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 62.068500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 22.231597 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 100.328785 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  576.86 0 577.06 0.72 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 37.705000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 169.852500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.906100 LAYER Metal4 ;
    ANTENNAMAXAREACAR 45.066473 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 204.908820 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  634.46 0 634.66 0.72 ;
    END
  END core_rst_n
  PIN ctl_bucket[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.657000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.136500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 17.029054 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 79.537909 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  731.42 0 731.62 0.72 ;
    END
  END ctl_bucket[0]
  PIN ctl_bucket[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 15.916713 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 73.536248 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  719.9 0 720.1 0.72 ;
    END
  END ctl_bucket[1]
  PIN evt_collision
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.143000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.801000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.706800 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  703.58 0 703.78 0.72 ;
    END
  END evt_collision
  PIN evt_duplicate
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.157000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.832500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.706800 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  675.74 0 675.94 0.72 ;
    END
  END evt_duplicate
  PIN evt_miss
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.185000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.895500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.706800 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  699.74 0 699.94 0.72 ;
    END
  END evt_miss
  PIN evt_parity
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.157000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.832500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.706800 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  679.58 0 679.78 0.72 ;
    END
  END evt_parity
  PIN req_bearer[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.903000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.743500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 32.535715 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 143.411173 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  443.42 0 443.62 0.72 ;
    END
  END req_bearer[0]
  PIN req_bearer[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 28.167583 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 122.106228 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  465.5 0 465.7 0.72 ;
    END
  END req_bearer[1]
  PIN req_bearer[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 28.240843 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 122.435898 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  477.98 0 478.18 0.72 ;
    END
  END req_bearer[2]
  PIN req_bearer[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.761000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.604500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 34.953297 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 154.290294 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  476.06 0 476.26 0.72 ;
    END
  END req_bearer[3]
  PIN req_bearer[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 26.482601 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 114.523810 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  451.1 0 451.3 0.72 ;
    END
  END req_bearer[4]
  PIN req_bearer[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.851000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.424000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 36.427656 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 160.141942 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  468.38 0 468.58 0.72 ;
    END
  END req_bearer[5]
  PIN req_bearer[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 32.416667 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 141.227107 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  454.94 0 455.14 0.72 ;
    END
  END req_bearer[6]
  PIN req_bearer[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 27.288462 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 118.150184 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  445.34 0 445.54 0.72 ;
    END
  END req_bearer[7]
  PIN req_bearer[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  663.26 0 663.46 0.72 ;
    END
  END req_bearer[8]
  PIN req_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.165000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.850500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  693.98 0 694.18 0.72 ;
    END
  END req_credit
  PIN req_lookup
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1017.5 0 1017.7 0.72 ;
    END
  END req_lookup
  PIN req_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 14.278639 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 66.164915 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1030.94 0 1031.14 0.72 ;
    END
  END req_row[0]
  PIN req_row[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 29.793041 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 132.216118 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1025.18 0 1025.38 0.72 ;
    END
  END req_row[1]
  PIN req_row[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.664836 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 109.139195 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1028.06 0 1028.26 0.72 ;
    END
  END req_row[2]
  PIN req_row[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 29.788462 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 129.400184 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1014.62 0 1014.82 0.72 ;
    END
  END req_row[3]
  PIN req_row[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 30.672162 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 136.172162 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1020.38 0 1020.58 0.72 ;
    END
  END req_row[4]
  PIN req_row[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1003.1 0 1003.3 0.72 ;
    END
  END req_row[5]
  PIN req_row[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.835000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.388000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.913920 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 106.955129 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1009.82 0 1010.02 0.72 ;
    END
  END req_row[6]
  PIN req_row[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.979000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.901000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 16.979248 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 78.292751 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1027.1 0 1027.3 0.72 ;
    END
  END req_row[7]
  PIN req_row[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.723000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.276000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 31.455129 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 137.106228 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1032.86 0 1033.06 0.72 ;
    END
  END req_row[8]
  PIN req_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.858975 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.512821 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  926.3 0 926.5 0.72 ;
    END
  END req_tag[0]
  PIN req_tag[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  958.94 0 959.14 0.72 ;
    END
  END req_tag[10]
  PIN req_tag[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  979.1 0 979.3 0.72 ;
    END
  END req_tag[11]
  PIN req_tag[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  969.5 0 969.7 0.72 ;
    END
  END req_tag[12]
  PIN req_tag[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  953.18 0 953.38 0.72 ;
    END
  END req_tag[13]
  PIN req_tag[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  995.42 0 995.62 0.72 ;
    END
  END req_tag[14]
  PIN req_tag[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1013.66 0 1013.86 0.72 ;
    END
  END req_tag[15]
  PIN req_tag[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.230770 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 93.685898 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1029.02 0 1029.22 0.72 ;
    END
  END req_tag[16]
  PIN req_tag[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.671000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.159000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 34.170330 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 153.191392 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1031.9 0 1032.1 0.72 ;
    END
  END req_tag[17]
  PIN req_tag[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 27.375458 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 121.336997 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1008.86 0 1009.06 0.72 ;
    END
  END req_tag[18]
  PIN req_tag[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 30.804946 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 133.974359 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1029.98 0 1030.18 0.72 ;
    END
  END req_tag[19]
  PIN req_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.221612 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 93.644689 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  889.82 0 890.02 0.72 ;
    END
  END req_tag[1]
  PIN req_tag[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1022.3 0 1022.5 0.72 ;
    END
  END req_tag[20]
  PIN req_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.664836 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 109.139195 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  888.86 0 889.06 0.72 ;
    END
  END req_tag[2]
  PIN req_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  900.38 0 900.58 0.72 ;
    END
  END req_tag[3]
  PIN req_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  915.74 0 915.94 0.72 ;
    END
  END req_tag[4]
  PIN req_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  904.22 0 904.42 0.72 ;
    END
  END req_tag[5]
  PIN req_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.086997 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 94.743590 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  948.38 0 948.58 0.72 ;
    END
  END req_tag[6]
  PIN req_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  983.9 0 984.1 0.72 ;
    END
  END req_tag[7]
  PIN req_tag[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  989.66 0 989.86 0.72 ;
    END
  END req_tag[8]
  PIN req_tag[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.845239 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 102.655678 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  975.26 0 975.46 0.72 ;
    END
  END req_tag[9]
  PIN req_time[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 30.658425 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 133.315019 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  626.78 0 626.98 0.72 ;
    END
  END req_time[0]
  PIN req_time[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  789.02 0 789.22 0.72 ;
    END
  END req_time[10]
  PIN req_time[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 30.658425 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 133.315019 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  720.86 0 721.06 0.72 ;
    END
  END req_time[11]
  PIN req_time[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.858975 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.512821 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  751.58 0 751.78 0.72 ;
    END
  END req_time[12]
  PIN req_time[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.290294 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 91.158425 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  739.1 0 739.3 0.72 ;
    END
  END req_time[13]
  PIN req_time[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.661000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.136500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 31.413920 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 140.993590 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  718.94 0 719.14 0.72 ;
    END
  END req_time[14]
  PIN req_time[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  551.9 0 552.1 0.72 ;
    END
  END req_time[15]
  PIN req_time[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 26.496337 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 117.380953 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  525.02 0 525.22 0.72 ;
    END
  END req_time[16]
  PIN req_time[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 38.579671 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 168.960623 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  539.42 0 539.62 0.72 ;
    END
  END req_time[17]
  PIN req_time[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 25.612638 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 110.608975 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  527.9 0 528.1 0.72 ;
    END
  END req_time[18]
  PIN req_time[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.858975 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.512821 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  545.18 0 545.38 0.72 ;
    END
  END req_time[19]
  PIN req_time[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.858975 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.512821 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  638.3 0 638.5 0.72 ;
    END
  END req_time[1]
  PIN req_time[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.608975 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.740843 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  518.3 0 518.5 0.72 ;
    END
  END req_time[20]
  PIN req_time[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.086997 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 94.743590 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  571.1 0 571.3 0.72 ;
    END
  END req_time[21]
  PIN req_time[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.738096 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 109.468865 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  569.18 0 569.38 0.72 ;
    END
  END req_time[22]
  PIN req_time[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  867.74 0 867.94 0.72 ;
    END
  END req_time[23]
  PIN req_time[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  837.98 0 838.18 0.72 ;
    END
  END req_time[24]
  PIN req_time[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.027473 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.271063 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  803.42 0 803.62 0.72 ;
    END
  END req_time[25]
  PIN req_time[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 30.658425 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 133.315019 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  816.86 0 817.06 0.72 ;
    END
  END req_time[26]
  PIN req_time[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.916000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.802000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 28.153847 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 126.488096 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  802.46 0 802.66 0.72 ;
    END
  END req_time[27]
  PIN req_time[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  877.34 0 877.54 0.72 ;
    END
  END req_time[28]
  PIN req_time[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  862.94 0 863.14 0.72 ;
    END
  END req_time[29]
  PIN req_time[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  641.18 0 641.38 0.72 ;
    END
  END req_time[2]
  PIN req_time[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  855.26 0 855.46 0.72 ;
    END
  END req_time[30]
  PIN req_time[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.738096 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 109.468865 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  936.86 0 937.06 0.72 ;
    END
  END req_time[31]
  PIN req_time[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.851000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.424000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 27.650184 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 123.438645 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  627.74 0 627.94 0.72 ;
    END
  END req_time[3]
  PIN req_time[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.724359 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 106.611722 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  657.5 0 657.7 0.72 ;
    END
  END req_time[4]
  PIN req_time[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 27.375458 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 121.336997 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  647.9 0 648.1 0.72 ;
    END
  END req_time[5]
  PIN req_time[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  646.94 0 647.14 0.72 ;
    END
  END req_time[6]
  PIN req_time[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  771.74 0 771.94 0.72 ;
    END
  END req_time[7]
  PIN req_time[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 36.093407 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 160.567766 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  726.62 0 726.82 0.72 ;
    END
  END req_time[8]
  PIN req_time[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  785.18 0 785.38 0.72 ;
    END
  END req_time[9]
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 13.260377 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 61.582734 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  715.1 0 715.3 0.72 ;
    END
  END req_valid
  PIN res_bearer[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.187000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.900000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  352.22 0 352.42 0.72 ;
    END
  END res_bearer[0]
  PIN res_bearer[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  364.7 0 364.9 0.72 ;
    END
  END res_bearer[1]
  PIN res_bearer[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.189000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.904500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  350.3 0 350.5 0.72 ;
    END
  END res_bearer[2]
  PIN res_bearer[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  351.26 0 351.46 0.72 ;
    END
  END res_bearer[3]
  PIN res_bearer[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.877000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.482500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  349.34 0 349.54 0.72 ;
    END
  END res_bearer[4]
  PIN res_bearer[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.179000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.882000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  347.42 0 347.62 0.72 ;
    END
  END res_bearer[5]
  PIN res_bearer[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.313000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.561500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  348.38 0 348.58 0.72 ;
    END
  END res_bearer[6]
  PIN res_bearer[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.435000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.061000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  357.98 0 358.18 0.72 ;
    END
  END res_bearer[7]
  PIN res_bearer[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.879000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.487000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  353.18 0 353.38 0.72 ;
    END
  END res_bearer[8]
  PIN res_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 14.854179 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 68.754843 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  612.38 0 612.58 0.72 ;
    END
  END res_credit
  PIN res_delay[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.187000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.900000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  365.66 0 365.86 0.72 ;
    END
  END res_delay[0]
  PIN res_delay[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  433.82 0 434.02 0.72 ;
    END
  END res_delay[10]
  PIN res_delay[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  426.14 0 426.34 0.72 ;
    END
  END res_delay[11]
  PIN res_delay[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  432.86 0 433.06 0.72 ;
    END
  END res_delay[12]
  PIN res_delay[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.187000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.900000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  431.9 0 432.1 0.72 ;
    END
  END res_delay[13]
  PIN res_delay[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.203000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.936000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  395.42 0 395.62 0.72 ;
    END
  END res_delay[14]
  PIN res_delay[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  415.58 0 415.78 0.72 ;
    END
  END res_delay[15]
  PIN res_delay[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  397.34 0 397.54 0.72 ;
    END
  END res_delay[16]
  PIN res_delay[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.143000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.801000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  412.7 0 412.9 0.72 ;
    END
  END res_delay[17]
  PIN res_delay[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  402.14 0 402.34 0.72 ;
    END
  END res_delay[18]
  PIN res_delay[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.151000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.819000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  403.1 0 403.3 0.72 ;
    END
  END res_delay[19]
  PIN res_delay[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.165000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.850500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  375.26 0 375.46 0.72 ;
    END
  END res_delay[1]
  PIN res_delay[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.163000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.846000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  406.94 0 407.14 0.72 ;
    END
  END res_delay[20]
  PIN res_delay[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  407.9 0 408.1 0.72 ;
    END
  END res_delay[21]
  PIN res_delay[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.961000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.968500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  418.46 0 418.66 0.72 ;
    END
  END res_delay[22]
  PIN res_delay[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.159000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.837000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  421.34 0 421.54 0.72 ;
    END
  END res_delay[23]
  PIN res_delay[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  420.38 0 420.58 0.72 ;
    END
  END res_delay[24]
  PIN res_delay[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.145000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.652500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  405.02 0 405.22 0.72 ;
    END
  END res_delay[25]
  PIN res_delay[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.351000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.647000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  396.38 0 396.58 0.72 ;
    END
  END res_delay[26]
  PIN res_delay[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.522000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.439000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  404.06 0 404.26 0.72 ;
    END
  END res_delay[27]
  PIN res_delay[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.285000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.345500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  381.02 0 381.22 0.72 ;
    END
  END res_delay[28]
  PIN res_delay[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.401000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.984500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  381.98 0 382.18 0.72 ;
    END
  END res_delay[29]
  PIN res_delay[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.175000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.873000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  378.14 0 378.34 0.72 ;
    END
  END res_delay[2]
  PIN res_delay[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.385000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.759500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  380.06 0 380.26 0.72 ;
    END
  END res_delay[30]
  PIN res_delay[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.175000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.909000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  376.22 0 376.42 0.72 ;
    END
  END res_delay[31]
  PIN res_delay[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  358.94 0 359.14 0.72 ;
    END
  END res_delay[3]
  PIN res_delay[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.333000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.642500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  379.1 0 379.3 0.72 ;
    END
  END res_delay[4]
  PIN res_delay[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.441000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.074500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  393.5 0 393.7 0.72 ;
    END
  END res_delay[5]
  PIN res_delay[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  392.54 0 392.74 0.72 ;
    END
  END res_delay[6]
  PIN res_delay[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.359000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.701000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  419.42 0 419.62 0.72 ;
    END
  END res_delay[7]
  PIN res_delay[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.901000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.725500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  430.94 0 431.14 0.72 ;
    END
  END res_delay[8]
  PIN res_delay[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.705000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 3.199500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  417.5 0 417.7 0.72 ;
    END
  END res_delay[9]
  PIN res_loss
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.085000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.517500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  387.74 0 387.94 0.72 ;
    END
  END res_loss
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.197000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.922500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  668.06 0 668.26 0.72 ;
    END
  END res_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.143775 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 66.126000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.801000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 297.747000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.587600 LAYER Metal5 ;
    ANTENNAMAXAREACAR 134.549257 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 607.988465 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.660773 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1.82 0 2.02 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.653847 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 94.853349 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  2.78 0 2.98 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.967000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.874000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 19.237134 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 88.602657 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  3.74 0 3.94 0.72 ;
    END
  END scan_in[1]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  4.7 0 4.9 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  887.9 0 888.1 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.169000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.859500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  851.42 0 851.62 0.72 ;
    END
  END scan_out[1]
  PIN sweep_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.175000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.873000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  776.54 0 776.74 0.72 ;
    END
  END sweep_done
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1045.6 7.34 1047.8 1501.29 ;
        RECT  970 7.34 972.2 1501.29 ;
        RECT  894.4 7.34 896.6 1501.29 ;
        RECT  818.8 7.34 821 1501.29 ;
        RECT  743.2 7.34 745.4 1500.88 ;
        RECT  667.6 7.34 669.8 1500.88 ;
        RECT  592 7.34 594.2 1500.88 ;
        RECT  516.4 7.34 518.6 1500.88 ;
        RECT  440.8 7.34 443 1500.88 ;
        RECT  365.2 7.34 367.4 1500.88 ;
        RECT  289.6 7.34 291.8 1500.88 ;
        RECT  214 7.34 216.2 1500.88 ;
        RECT  138.4 7.34 140.6 1500.88 ;
        RECT  62.8 7.34 65 1500.88 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1083.4 6.93 1085.6 1500.88 ;
        RECT  1007.8 6.93 1010 1500.88 ;
        RECT  932.2 6.93 934.4 1500.88 ;
        RECT  856.6 6.93 858.8 1500.88 ;
        RECT  781 6.93 783.2 1500.88 ;
        RECT  705.4 6.93 707.6 1500.88 ;
        RECT  629.8 6.93 632 1500.88 ;
        RECT  554.2 6.93 556.4 1500.88 ;
        RECT  478.6 6.93 480.8 1500.88 ;
        RECT  403 6.93 405.2 1500.88 ;
        RECT  327.4 6.93 329.6 1500.88 ;
        RECT  251.8 6.93 254 1500.88 ;
        RECT  176.2 6.93 178.4 1500.88 ;
        RECT  100.6 6.93 102.8 1500.88 ;
        RECT  25 6.93 27.2 1500.88 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 1097.76 1508.22 ;
    LAYER Metal2 ;
     RECT  0 0 1097.76 1508.22 ;
    LAYER Metal3 ;
     RECT  0 0 1097.76 1508.22 ;
    LAYER Metal4 ;
     RECT  0 0 1097.76 1508.22 ;
    LAYER Metal5 ;
     RECT  0 0 1097.76 1508.22 ;
    LAYER TopMetal1 ;
     RECT  0 0 1097.76 1508.22 ;
  END
END pcr_slice
END LIBRARY
