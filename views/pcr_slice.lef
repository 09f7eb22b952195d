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
  SIZE 1098.72 BY 1508.22 ;
  PIN bucket_seen[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.363000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.710000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  689.18 0 689.38 0.72 ;
    END
  END bucket_seen[0]
  PIN bucket_seen[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.189000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.904500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  686.3 0 686.5 0.72 ;
    END
  END bucket_seen[1]
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.189000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.904500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  589.34 0 589.54 0.72 ;
    END
  END busy
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 10.241900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 12.259000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 46.206000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 55.345500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 17.971878 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 81.160050 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  580.7 0 580.9 0.72 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 33.631000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 151.371000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.938600 LAYER Metal4 ;
    ANTENNAMAXAREACAR 37.568603 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 169.887612 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.377111 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  603.74 0 603.94 0.72 ;
    END
  END core_rst_n
  PIN ctl_bucket[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.670000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.195000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.293581 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 107.728279 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  663.26 0 663.46 0.72 ;
    END
  END ctl_bucket[0]
  PIN ctl_bucket[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.903000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.730000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 13.747372 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 64.695629 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  654.62 0 654.82 0.72 ;
    END
  END ctl_bucket[1]
  PIN evt_collision
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.191000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  653.66 0 653.86 0.72 ;
    END
  END evt_collision
  PIN evt_duplicate
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.815000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.343000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  605.66 0 605.86 0.72 ;
    END
  END evt_duplicate
  PIN evt_miss
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.195000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.918000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  652.7 0 652.9 0.72 ;
    END
  END evt_miss
  PIN evt_parity
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.187000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.900000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  604.7 0 604.9 0.72 ;
    END
  END evt_parity
  PIN req_bearer[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 25.603480 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 110.567766 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  618.14 0 618.34 0.72 ;
    END
  END req_bearer[0]
  PIN req_bearer[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.290294 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 91.158425 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  569.18 0 569.38 0.72 ;
    END
  END req_bearer[1]
  PIN req_bearer[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  576.86 0 577.06 0.72 ;
    END
  END req_bearer[2]
  PIN req_bearer[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  561.5 0 561.7 0.72 ;
    END
  END req_bearer[3]
  PIN req_bearer[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.096154 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 94.784799 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  579.74 0 579.94 0.72 ;
    END
  END req_bearer[4]
  PIN req_bearer[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 25.617217 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 113.424909 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  552.86 0 553.06 0.72 ;
    END
  END req_bearer[5]
  PIN req_bearer[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.845239 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 102.655678 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  566.3 0 566.5 0.72 ;
    END
  END req_bearer[6]
  PIN req_bearer[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.290294 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 91.158425 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  553.82 0 554.02 0.72 ;
    END
  END req_bearer[7]
  PIN req_bearer[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 36.739011 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 160.677656 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  661.34 0 661.54 0.72 ;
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
        RECT  614.3 0 614.5 0.72 ;
    END
  END req_credit
  PIN req_lookup
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  879.26 0 879.46 0.72 ;
    END
  END req_lookup
  PIN req_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.230770 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 93.685898 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  982.94 0 983.14 0.72 ;
    END
  END req_row[0]
  PIN req_row[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.424909 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 90.059524 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  990.62 0 990.82 0.72 ;
    END
  END req_row[1]
  PIN req_row[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  921.5 0 921.7 0.72 ;
    END
  END req_row[2]
  PIN req_row[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  895.58 0 895.78 0.72 ;
    END
  END req_row[3]
  PIN req_row[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  902.3 0 902.5 0.72 ;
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
        RECT  886.94 0 887.14 0.72 ;
    END
  END req_row[5]
  PIN req_row[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.858975 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.512821 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  892.7 0 892.9 0.72 ;
    END
  END req_row[6]
  PIN req_row[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  889.82 0 890.02 0.72 ;
    END
  END req_row[7]
  PIN req_row[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  907.1 0 907.3 0.72 ;
    END
  END req_row[8]
  PIN req_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.290294 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 91.158425 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1024.22 0 1024.42 0.72 ;
    END
  END req_tag[0]
  PIN req_tag[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 29.793041 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 132.216118 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1020.38 0 1020.58 0.72 ;
    END
  END req_tag[10]
  PIN req_tag[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.424909 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 90.059524 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1014.62 0 1014.82 0.72 ;
    END
  END req_tag[11]
  PIN req_tag[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.424909 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 90.059524 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1006.94 0 1007.14 0.72 ;
    END
  END req_tag[12]
  PIN req_tag[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 31.537546 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 137.271063 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1003.1 0 1003.3 0.72 ;
    END
  END req_tag[13]
  PIN req_tag[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 25.617217 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 113.424909 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1007.9 0 1008.1 0.72 ;
    END
  END req_tag[14]
  PIN req_tag[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 31.537546 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 137.271063 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  981.98 0 982.18 0.72 ;
    END
  END req_tag[15]
  PIN req_tag[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  977.18 0 977.38 0.72 ;
    END
  END req_tag[16]
  PIN req_tag[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.290294 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 91.158425 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  994.46 0 994.66 0.72 ;
    END
  END req_tag[17]
  PIN req_tag[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 25.617217 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 113.424909 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  973.34 0 973.54 0.72 ;
    END
  END req_tag[18]
  PIN req_tag[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 25.603480 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 110.567766 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  988.7 0 988.9 0.72 ;
    END
  END req_tag[19]
  PIN req_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.203376 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 56.826232 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1037.66 0 1037.86 0.72 ;
    END
  END req_tag[1]
  PIN req_tag[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.424909 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 90.059524 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  974.3 0 974.5 0.72 ;
    END
  END req_tag[20]
  PIN req_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 13.747372 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 63.774212 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1036.7 0 1036.9 0.72 ;
    END
  END req_tag[2]
  PIN req_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1023.26 0 1023.46 0.72 ;
    END
  END req_tag[3]
  PIN req_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.684837 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 58.992806 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1038.62 0 1038.82 0.72 ;
    END
  END req_tag[4]
  PIN req_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.015000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.247500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 14.793304 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 69.477034 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1039.58 0 1039.78 0.72 ;
    END
  END req_tag[5]
  PIN req_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 14.278639 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 66.164915 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1034.78 0 1034.98 0.72 ;
    END
  END req_tag[6]
  PIN req_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.785715 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.183151 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1005.02 0 1005.22 0.72 ;
    END
  END req_tag[7]
  PIN req_tag[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.086997 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 94.743590 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  998.3 0 998.5 0.72 ;
    END
  END req_tag[8]
  PIN req_tag[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1017.5 0 1017.7 0.72 ;
    END
  END req_tag[9]
  PIN req_time[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.096154 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 94.784799 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  633.5 0 633.7 0.72 ;
    END
  END req_time[0]
  PIN req_time[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 30.658425 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 133.315019 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  759.26 0 759.46 0.72 ;
    END
  END req_time[10]
  PIN req_time[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.086997 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 94.743590 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  742.94 0 743.14 0.72 ;
    END
  END req_time[11]
  PIN req_time[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.925000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.842500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.147436 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.663920 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  781.34 0 781.54 0.72 ;
    END
  END req_time[12]
  PIN req_time[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  731.42 0 731.62 0.72 ;
    END
  END req_time[13]
  PIN req_time[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  773.66 0 773.86 0.72 ;
    END
  END req_time[14]
  PIN req_time[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  937.82 0 938.02 0.72 ;
    END
  END req_time[15]
  PIN req_time[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 11.716381 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 54.634754 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  949.34 0 949.54 0.72 ;
    END
  END req_time[16]
  PIN req_time[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  917.66 0 917.86 0.72 ;
    END
  END req_time[17]
  PIN req_time[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  929.18 0 929.38 0.72 ;
    END
  END req_time[18]
  PIN req_time[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 13.841450 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 64.197566 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  933.02 0 933.22 0.72 ;
    END
  END req_time[19]
  PIN req_time[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 44.724359 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 196.611722 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  655.58 0 655.78 0.72 ;
    END
  END req_time[1]
  PIN req_time[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.197842 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 56.801329 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  909.02 0 909.22 0.72 ;
    END
  END req_time[20]
  PIN req_time[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.197842 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 56.801329 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  952.22 0 952.42 0.72 ;
    END
  END req_time[21]
  PIN req_time[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 25.617217 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 113.424909 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  948.38 0 948.58 0.72 ;
    END
  END req_time[22]
  PIN req_time[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  868.7 0 868.9 0.72 ;
    END
  END req_time[23]
  PIN req_time[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  853.34 0 853.54 0.72 ;
    END
  END req_time[24]
  PIN req_time[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 16.447981 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 75.926951 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  808.22 0 808.42 0.72 ;
    END
  END req_time[25]
  PIN req_time[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  838.94 0 839.14 0.72 ;
    END
  END req_time[26]
  PIN req_time[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  814.94 0 815.14 0.72 ;
    END
  END req_time[27]
  PIN req_time[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 16.979248 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 78.317654 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  810.14 0 810.34 0.72 ;
    END
  END req_time[28]
  PIN req_time[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.934066 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.344323 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  824.54 0 824.74 0.72 ;
    END
  END req_time[29]
  PIN req_time[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.845239 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 102.655678 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  645.02 0 645.22 0.72 ;
    END
  END req_time[2]
  PIN req_time[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  861.02 0 861.22 0.72 ;
    END
  END req_time[30]
  PIN req_time[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.931000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.869500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 29.032968 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 130.444140 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1032.86 0 1033.06 0.72 ;
    END
  END req_time[31]
  PIN req_time[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 25.502748 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 111.762821 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  651.74 0 651.94 0.72 ;
    END
  END req_time[3]
  PIN req_time[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  640.22 0 640.42 0.72 ;
    END
  END req_time[4]
  PIN req_time[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 34.174909 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 149.139195 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  669.02 0 669.22 0.72 ;
    END
  END req_time[5]
  PIN req_time[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 28.240843 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 122.435898 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  632.54 0 632.74 0.72 ;
    END
  END req_time[6]
  PIN req_time[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  791.9 0 792.1 0.72 ;
    END
  END req_time[7]
  PIN req_time[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.845239 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 102.655678 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  722.78 0 722.98 0.72 ;
    END
  END req_time[8]
  PIN req_time[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.724359 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 106.611722 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  723.74 0 723.94 0.72 ;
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
        RECT  749.66 0 749.86 0.72 ;
    END
  END req_valid
  PIN res_bearer[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  353.18 0 353.38 0.72 ;
    END
  END res_bearer[0]
  PIN res_bearer[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.991000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 13.635000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  351.26 0 351.46 0.72 ;
    END
  END res_bearer[1]
  PIN res_bearer[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.727000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.285000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  346.46 0 346.66 0.72 ;
    END
  END res_bearer[2]
  PIN res_bearer[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.879000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 13.005000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  334.94 0 335.14 0.72 ;
    END
  END res_bearer[3]
  PIN res_bearer[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.693000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 7.690500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  332.06 0 332.26 0.72 ;
    END
  END res_bearer[4]
  PIN res_bearer[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.991000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.117000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  333.02 0 333.22 0.72 ;
    END
  END res_bearer[5]
  PIN res_bearer[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.379000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.746000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  333.98 0 334.18 0.72 ;
    END
  END res_bearer[6]
  PIN res_bearer[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.165000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.850500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  342.62 0 342.82 0.72 ;
    END
  END res_bearer[7]
  PIN res_bearer[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.175000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.873000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  339.74 0 339.94 0.72 ;
    END
  END res_bearer[8]
  PIN res_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  543.26 0 543.46 0.72 ;
    END
  END res_credit
  PIN res_delay[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.540000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.484000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  367.58 0 367.78 0.72 ;
    END
  END res_delay[0]
  PIN res_delay[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.151000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.819000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  394.46 0 394.66 0.72 ;
    END
  END res_delay[10]
  PIN res_delay[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.383000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.719000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  407.9 0 408.1 0.72 ;
    END
  END res_delay[11]
  PIN res_delay[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.107000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.567000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  419.42 0 419.62 0.72 ;
    END
  END res_delay[12]
  PIN res_delay[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.149000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.814500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  418.46 0 418.66 0.72 ;
    END
  END res_delay[13]
  PIN res_delay[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.147000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.810000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  433.82 0 434.02 0.72 ;
    END
  END res_delay[14]
  PIN res_delay[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.189000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.904500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  429.98 0 430.18 0.72 ;
    END
  END res_delay[15]
  PIN res_delay[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.303000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.539000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  430.94 0 431.14 0.72 ;
    END
  END res_delay[16]
  PIN res_delay[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.791000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.618000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  431.9 0 432.1 0.72 ;
    END
  END res_delay[17]
  PIN res_delay[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.459000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 6.597000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  432.86 0 433.06 0.72 ;
    END
  END res_delay[18]
  PIN res_delay[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.011000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 13.729500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  450.14 0 450.34 0.72 ;
    END
  END res_delay[19]
  PIN res_delay[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.357000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.660500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  350.3 0 350.5 0.72 ;
    END
  END res_delay[1]
  PIN res_delay[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.969000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 13.396500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  448.22 0 448.42 0.72 ;
    END
  END res_delay[20]
  PIN res_delay[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.357000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.660500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  447.26 0 447.46 0.72 ;
    END
  END res_delay[21]
  PIN res_delay[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.217000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.003500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  459.74 0 459.94 0.72 ;
    END
  END res_delay[22]
  PIN res_delay[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.449000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.092500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  465.5 0 465.7 0.72 ;
    END
  END res_delay[23]
  PIN res_delay[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.171000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.864000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  468.38 0 468.58 0.72 ;
    END
  END res_delay[24]
  PIN res_delay[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  467.42 0 467.62 0.72 ;
    END
  END res_delay[25]
  PIN res_delay[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.185000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.931500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  453.02 0 453.22 0.72 ;
    END
  END res_delay[26]
  PIN res_delay[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.489000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.371500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  446.3 0 446.5 0.72 ;
    END
  END res_delay[27]
  PIN res_delay[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.153000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.823500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  387.74 0 387.94 0.72 ;
    END
  END res_delay[28]
  PIN res_delay[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.888000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 13.176000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  388.7 0 388.9 0.72 ;
    END
  END res_delay[29]
  PIN res_delay[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.187000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.900000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  352.22 0 352.42 0.72 ;
    END
  END res_delay[2]
  PIN res_delay[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.439000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.070000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  408.86 0 409.06 0.72 ;
    END
  END res_delay[30]
  PIN res_delay[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.161000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.841500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  405.98 0 406.18 0.72 ;
    END
  END res_delay[31]
  PIN res_delay[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.677200 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  355.1 0 355.3 0.72 ;
    END
  END res_delay[3]
  PIN res_delay[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.197000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.922500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  368.54 0 368.74 0.72 ;
    END
  END res_delay[4]
  PIN res_delay[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.133000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 14.386500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  390.62 0 390.82 0.72 ;
    END
  END res_delay[5]
  PIN res_delay[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.597000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.803500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  391.58 0 391.78 0.72 ;
    END
  END res_delay[6]
  PIN res_delay[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.677000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 3.136500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  393.5 0 393.7 0.72 ;
    END
  END res_delay[7]
  PIN res_delay[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.145000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.652500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  405.02 0 405.22 0.72 ;
    END
  END res_delay[8]
  PIN res_delay[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  406.94 0 407.14 0.72 ;
    END
  END res_delay[9]
  PIN res_loss
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.139000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.792000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  381.98 0 382.18 0.72 ;
    END
  END res_loss
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.167000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.855000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  597.02 0 597.22 0.72 ;
    END
  END res_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 11.735900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 28.112000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 52.969500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 126.684000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.967200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 30.111973 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 135.119934 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.149297 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1.82 0 2.02 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 28.893773 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 128.663004 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  2.78 0 2.98 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.679000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 7.735500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.172386 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 93.682900 LAYER Metal4 ;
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
        RECT  1095.26 0 1095.46 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.147000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.810000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  443.42 0 443.62 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.145000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.805500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  847.58 0 847.78 0.72 ;
    END
  END scan_out[1]
  PIN sweep_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.693000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 7.690500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  704.54 0 704.74 0.72 ;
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
     RECT  0 0 1098.72 1508.22 ;
    LAYER Metal2 ;
     RECT  0 0 1098.72 1508.22 ;
    LAYER Metal3 ;
     RECT  0 0 1098.72 1508.22 ;
    LAYER Metal4 ;
     RECT  0 0 1098.72 1508.22 ;
    LAYER Metal5 ;
     RECT  0 0 1098.72 1508.22 ;
    LAYER TopMetal1 ;
     RECT  0 0 1098.72 1508.22 ;
  END
END pcr_slice
END LIBRARY
