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
  SIZE 1121.76 BY 1538.46 ;
  PIN bucket_seen[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.133000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.778500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  621.02 0 621.22 0.72 ;
    END
  END bucket_seen[0]
  PIN bucket_seen[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.201000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.931500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  619.1 0 619.3 0.72 ;
    END
  END bucket_seen[1]
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.265000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.372500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  603.74 0 603.94 0.72 ;
    END
  END busy
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.839000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.397000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal4 ;
    ANTENNAMAXAREACAR 2.839262 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 12.727806 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.074649 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  694.94 0 695.14 0.72 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 30.983900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 1.801000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 139.603500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.284500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.906100 LAYER Metal5 ;
    ANTENNAMAXAREACAR 5.448986 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 25.265253 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.319302 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  578.78 0 578.98 0.72 ;
    END
  END core_rst_n
  PIN ctl_bucket[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 14.409475 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 66.275798 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.507974 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  597.02 0 597.22 0.72 ;
    END
  END ctl_bucket[0]
  PIN ctl_bucket[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 13.959194 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 64.249531 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.507974 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  595.1 0 595.3 0.72 ;
    END
  END ctl_bucket[1]
  PIN evt_collision
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.512000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.484000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  597.98 0 598.18 0.72 ;
    END
  END evt_collision
  PIN evt_duplicate
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.185000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.895500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  575.9 0 576.1 0.72 ;
    END
  END evt_duplicate
  PIN evt_miss
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.167000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.855000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  598.94 0 599.14 0.72 ;
    END
  END evt_miss
  PIN evt_parity
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  579.74 0 579.94 0.72 ;
    END
  END evt_parity
  PIN req_bearer[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  803.42 0 803.62 0.72 ;
    END
  END req_bearer[0]
  PIN req_bearer[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  664.22 0 664.42 0.72 ;
    END
  END req_bearer[1]
  PIN req_bearer[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.424909 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 90.059524 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  550.94 0 551.14 0.72 ;
    END
  END req_bearer[2]
  PIN req_bearer[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.086997 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 94.743590 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  629.66 0 629.86 0.72 ;
    END
  END req_bearer[3]
  PIN req_bearer[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 30.878206 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 134.304030 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  699.74 0 699.94 0.72 ;
    END
  END req_bearer[4]
  PIN req_bearer[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  719.9 0 720.1 0.72 ;
    END
  END req_bearer[5]
  PIN req_bearer[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  907.1 0 907.3 0.72 ;
    END
  END req_bearer[6]
  PIN req_bearer[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.748000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.546000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 33.208792 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 149.235348 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  679.58 0 679.78 0.72 ;
    END
  END req_bearer[7]
  PIN req_bearer[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 29.133700 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 129.249085 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  692.06 0 692.26 0.72 ;
    END
  END req_bearer[8]
  PIN req_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.159000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.837000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  580.7 0 580.9 0.72 ;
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
        RECT  1023.26 0 1023.46 0.72 ;
    END
  END req_lookup
  PIN req_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.221612 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 93.644689 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  846.62 0 846.82 0.72 ;
    END
  END req_row[0]
  PIN req_row[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  826.46 0 826.66 0.72 ;
    END
  END req_row[1]
  PIN req_row[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.738096 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 109.468865 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  844.7 0 844.9 0.72 ;
    END
  END req_row[2]
  PIN req_row[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  861.98 0 862.18 0.72 ;
    END
  END req_row[3]
  PIN req_row[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  857.18 0 857.38 0.72 ;
    END
  END req_row[4]
  PIN req_row[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 27.375458 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 121.336997 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  889.82 0 890.02 0.72 ;
    END
  END req_row[5]
  PIN req_row[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.738096 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 109.468865 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  870.62 0 870.82 0.72 ;
    END
  END req_row[6]
  PIN req_row[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  915.74 0 915.94 0.72 ;
    END
  END req_row[7]
  PIN req_row[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.858975 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.512821 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  904.22 0 904.42 0.72 ;
    END
  END req_row[8]
  PIN req_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  954.14 0 954.34 0.72 ;
    END
  END req_tag[0]
  PIN req_tag[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 13.260377 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 61.582734 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1049.18 0 1049.38 0.72 ;
    END
  END req_tag[10]
  PIN req_tag[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 11.716381 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 54.634754 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1086.62 0 1086.82 0.72 ;
    END
  END req_tag[11]
  PIN req_tag[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.086997 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 94.743590 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  946.46 0 946.66 0.72 ;
    END
  END req_tag[12]
  PIN req_tag[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  899.42 0 899.62 0.72 ;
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
        RECT  1033.82 0 1034.02 0.72 ;
    END
  END req_tag[14]
  PIN req_tag[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.488096 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 102.696887 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  996.38 0 996.58 0.72 ;
    END
  END req_tag[15]
  PIN req_tag[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.738096 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 109.468865 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  944.54 0 944.74 0.72 ;
    END
  END req_tag[16]
  PIN req_tag[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.979854 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 101.556777 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  933.98 0 934.18 0.72 ;
    END
  END req_tag[17]
  PIN req_tag[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.961000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.860500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 14.704760 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 68.281683 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1085.66 0 1085.86 0.72 ;
    END
  END req_tag[18]
  PIN req_tag[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.738096 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 109.468865 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  992.54 0 992.74 0.72 ;
    END
  END req_tag[19]
  PIN req_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.979854 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 101.556777 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  933.02 0 933.22 0.72 ;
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
        RECT  800.54 0 800.74 0.72 ;
    END
  END req_tag[20]
  PIN req_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.086997 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 94.743590 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1025.18 0 1025.38 0.72 ;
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
        RECT  957.98 0 958.18 0.72 ;
    END
  END req_tag[3]
  PIN req_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 13.260377 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 61.582734 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1075.1 0 1075.3 0.72 ;
    END
  END req_tag[4]
  PIN req_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.424909 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 90.059524 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  819.74 0 819.94 0.72 ;
    END
  END req_tag[5]
  PIN req_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.424909 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 90.059524 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  964.7 0 964.9 0.72 ;
    END
  END req_tag[6]
  PIN req_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1065.5 0 1065.7 0.72 ;
    END
  END req_tag[7]
  PIN req_tag[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 11.716381 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 54.634754 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1050.14 0 1050.34 0.72 ;
    END
  END req_tag[8]
  PIN req_tag[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.858975 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.512821 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  827.42 0 827.62 0.72 ;
    END
  END req_tag[9]
  PIN req_time[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  890.78 0 890.98 0.72 ;
    END
  END req_time[0]
  PIN req_time[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.221612 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 93.644689 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  994.46 0 994.66 0.72 ;
    END
  END req_time[10]
  PIN req_time[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 28.254579 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 125.293041 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  780.38 0 780.58 0.72 ;
    END
  END req_time[11]
  PIN req_time[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1004.06 0 1004.26 0.72 ;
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
        RECT  976.22 0 976.42 0.72 ;
    END
  END req_time[13]
  PIN req_time[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.858975 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.512821 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  970.46 0 970.66 0.72 ;
    END
  END req_time[14]
  PIN req_time[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 27.302198 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 121.007327 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  547.1 0 547.3 0.72 ;
    END
  END req_time[15]
  PIN req_time[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 25.617217 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 113.424909 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  813.02 0 813.22 0.72 ;
    END
  END req_time[16]
  PIN req_time[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.738096 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 109.468865 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  627.74 0 627.94 0.72 ;
    END
  END req_time[17]
  PIN req_time[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  770.78 0 770.98 0.72 ;
    END
  END req_time[18]
  PIN req_time[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  879.26 0 879.46 0.72 ;
    END
  END req_time[19]
  PIN req_time[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.875000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.478000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 29.738096 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 132.339744 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  543.26 0 543.46 0.72 ;
    END
  END req_time[1]
  PIN req_time[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  971.42 0 971.62 0.72 ;
    END
  END req_time[20]
  PIN req_time[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  923.42 0 923.62 0.72 ;
    END
  END req_time[21]
  PIN req_time[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  739.1 0 739.3 0.72 ;
    END
  END req_time[22]
  PIN req_time[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.424909 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 90.059524 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  564.38 0 564.58 0.72 ;
    END
  END req_time[23]
  PIN req_time[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 30.740843 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 133.685898 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  785.18 0 785.38 0.72 ;
    END
  END req_time[24]
  PIN req_time[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 25.617217 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 113.424909 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  555.74 0 555.94 0.72 ;
    END
  END req_time[25]
  PIN req_time[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  759.26 0 759.46 0.72 ;
    END
  END req_time[26]
  PIN req_time[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  651.74 0 651.94 0.72 ;
    END
  END req_time[27]
  PIN req_time[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.785715 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.183151 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  549.02 0 549.22 0.72 ;
    END
  END req_time[28]
  PIN req_time[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.014000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.243000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 25.534799 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 114.702381 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  554.78 0 554.98 0.72 ;
    END
  END req_time[29]
  PIN req_time[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.858975 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.512821 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  835.1 0 835.3 0.72 ;
    END
  END req_time[2]
  PIN req_time[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.100733 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.600733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  814.94 0 815.14 0.72 ;
    END
  END req_time[30]
  PIN req_time[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1069.34 0 1069.54 0.72 ;
    END
  END req_time[31]
  PIN req_time[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1043.42 0 1043.62 0.72 ;
    END
  END req_time[3]
  PIN req_time[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 24.738096 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 109.468865 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  574.94 0 575.14 0.72 ;
    END
  END req_time[4]
  PIN req_time[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1055.9 0 1056.1 0.72 ;
    END
  END req_time[5]
  PIN req_time[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1019.42 0 1019.62 0.72 ;
    END
  END req_time[6]
  PIN req_time[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 11.915606 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 56.527394 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1076.06 0 1076.26 0.72 ;
    END
  END req_time[7]
  PIN req_time[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 22.966118 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 98.699634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  753.5 0 753.7 0.72 ;
    END
  END req_time[8]
  PIN req_time[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.858975 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 105.512821 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.991759 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  962.78 0 962.98 0.72 ;
    END
  END req_time[9]
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  725.66 0 725.86 0.72 ;
    END
  END req_valid
  PIN res_bearer[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.163000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.846000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  310.94 0 311.14 0.72 ;
    END
  END res_bearer[0]
  PIN res_bearer[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.141000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.796500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  317.66 0 317.86 0.72 ;
    END
  END res_bearer[1]
  PIN res_bearer[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.201000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.931500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  300.38 0 300.58 0.72 ;
    END
  END res_bearer[2]
  PIN res_bearer[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.235000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.237500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  302.3 0 302.5 0.72 ;
    END
  END res_bearer[3]
  PIN res_bearer[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.387000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.764000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  322.46 0 322.66 0.72 ;
    END
  END res_bearer[4]
  PIN res_bearer[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.121000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 14.116500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  306.14 0 306.34 0.72 ;
    END
  END res_bearer[5]
  PIN res_bearer[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  305.18 0 305.38 0.72 ;
    END
  END res_bearer[6]
  PIN res_bearer[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  309.98 0 310.18 0.72 ;
    END
  END res_bearer[7]
  PIN res_bearer[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.229000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 14.548500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  307.1 0 307.3 0.72 ;
    END
  END res_bearer[8]
  PIN res_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.729110 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 59.192031 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  469.34 0 469.54 0.72 ;
    END
  END res_credit
  PIN res_delay[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.339000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.620000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  309.02 0 309.22 0.72 ;
    END
  END res_delay[0]
  PIN res_delay[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.375000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.701000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  426.14 0 426.34 0.72 ;
    END
  END res_delay[10]
  PIN res_delay[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.195000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.918000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  383.9 0 384.1 0.72 ;
    END
  END res_delay[11]
  PIN res_delay[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  328.22 0 328.42 0.72 ;
    END
  END res_delay[12]
  PIN res_delay[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.141000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.796500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  397.34 0 397.54 0.72 ;
    END
  END res_delay[13]
  PIN res_delay[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.149000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.814500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  379.1 0 379.3 0.72 ;
    END
  END res_delay[14]
  PIN res_delay[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.151000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.819000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  394.46 0 394.66 0.72 ;
    END
  END res_delay[15]
  PIN res_delay[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.147000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.810000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  363.74 0 363.94 0.72 ;
    END
  END res_delay[16]
  PIN res_delay[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  425.18 0 425.38 0.72 ;
    END
  END res_delay[17]
  PIN res_delay[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.179000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.882000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  427.1 0 427.3 0.72 ;
    END
  END res_delay[18]
  PIN res_delay[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.361000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.705500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  355.1 0 355.3 0.72 ;
    END
  END res_delay[19]
  PIN res_delay[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.631000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.880000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  304.22 0 304.42 0.72 ;
    END
  END res_delay[1]
  PIN res_delay[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  358.94 0 359.14 0.72 ;
    END
  END res_delay[20]
  PIN res_delay[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.167000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.855000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  359.9 0 360.1 0.72 ;
    END
  END res_delay[21]
  PIN res_delay[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.410000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.025000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  381.02 0 381.22 0.72 ;
    END
  END res_delay[22]
  PIN res_delay[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.135000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.783000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  351.26 0 351.46 0.72 ;
    END
  END res_delay[23]
  PIN res_delay[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.538000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.479500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  431.9 0 432.1 0.72 ;
    END
  END res_delay[24]
  PIN res_delay[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.141000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.796500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  320.54 0 320.74 0.72 ;
    END
  END res_delay[25]
  PIN res_delay[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.289000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.354500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  429.98 0 430.18 0.72 ;
    END
  END res_delay[26]
  PIN res_delay[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.169000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.859500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  344.54 0 344.74 0.72 ;
    END
  END res_delay[27]
  PIN res_delay[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.247000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.260000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  433.82 0 434.02 0.72 ;
    END
  END res_delay[28]
  PIN res_delay[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.157000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.832500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  357.02 0 357.22 0.72 ;
    END
  END res_delay[29]
  PIN res_delay[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  364.7 0 364.9 0.72 ;
    END
  END res_delay[2]
  PIN res_delay[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.183000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.891000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  401.18 0 401.38 0.72 ;
    END
  END res_delay[30]
  PIN res_delay[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  407.9 0 408.1 0.72 ;
    END
  END res_delay[31]
  PIN res_delay[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.420000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.025000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  308.06 0 308.26 0.72 ;
    END
  END res_delay[3]
  PIN res_delay[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.149000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.814500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  338.78 0 338.98 0.72 ;
    END
  END res_delay[4]
  PIN res_delay[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  343.58 0 343.78 0.72 ;
    END
  END res_delay[5]
  PIN res_delay[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.153000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.823500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  387.74 0 387.94 0.72 ;
    END
  END res_delay[6]
  PIN res_delay[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.181000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.886500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  411.74 0 411.94 0.72 ;
    END
  END res_delay[7]
  PIN res_delay[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.339000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.620000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  408.86 0 409.06 0.72 ;
    END
  END res_delay[8]
  PIN res_delay[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.371000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.692000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  395.42 0 395.62 0.72 ;
    END
  END res_delay[9]
  PIN res_loss
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  325.34 0 325.54 0.72 ;
    END
  END res_loss
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.161000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.841500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  565.34 0 565.54 0.72 ;
    END
  END res_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.829000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.892500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.483600 LAYER Metal4 ;
    ANTENNAMAXAREACAR 18.627378 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 84.893508 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.223946 LAYER Via4 ;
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
    ANTENNAMAXAREACAR 16.934976 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 78.118429 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  2.78 0 2.98 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.015000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.247500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 19.043443 LAYER Metal4 ;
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
        RECT  1118.3 0 1118.5 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.137000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.787500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  430.94 0 431.14 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  432.86 0 433.06 0.72 ;
    END
  END scan_out[1]
  PIN sweep_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.137000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.787500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  685.34 0 685.54 0.72 ;
    END
  END sweep_done
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1045.6 7.34 1047.8 1531.53 ;
        RECT  970 7.34 972.2 1531.53 ;
        RECT  894.4 7.34 896.6 1531.53 ;
        RECT  818.8 7.34 821 1531.53 ;
        RECT  743.2 7.34 745.4 1531.12 ;
        RECT  667.6 7.34 669.8 1531.12 ;
        RECT  592 7.34 594.2 1531.12 ;
        RECT  516.4 7.34 518.6 1531.12 ;
        RECT  440.8 7.34 443 1531.12 ;
        RECT  365.2 7.34 367.4 1531.12 ;
        RECT  289.6 7.34 291.8 1531.12 ;
        RECT  214 7.34 216.2 1531.12 ;
        RECT  138.4 7.34 140.6 1531.12 ;
        RECT  62.8 7.34 65 1531.12 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1083.4 6.93 1085.6 1531.12 ;
        RECT  1007.8 6.93 1010 1531.12 ;
        RECT  932.2 6.93 934.4 1531.12 ;
        RECT  856.6 6.93 858.8 1531.12 ;
        RECT  781 6.93 783.2 1531.12 ;
        RECT  705.4 6.93 707.6 1531.12 ;
        RECT  629.8 6.93 632 1531.12 ;
        RECT  554.2 6.93 556.4 1531.12 ;
        RECT  478.6 6.93 480.8 1531.12 ;
        RECT  403 6.93 405.2 1531.12 ;
        RECT  327.4 6.93 329.6 1531.12 ;
        RECT  251.8 6.93 254 1531.12 ;
        RECT  176.2 6.93 178.4 1531.12 ;
        RECT  100.6 6.93 102.8 1531.12 ;
        RECT  25 6.93 27.2 1531.12 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 1121.76 1538.46 ;
    LAYER Metal2 ;
     RECT  0 0 1121.76 1538.46 ;
    LAYER Metal3 ;
     RECT  0 0 1121.76 1538.46 ;
    LAYER Metal4 ;
     RECT  0 0 1121.76 1538.46 ;
    LAYER Metal5 ;
     RECT  0 0 1121.76 1538.46 ;
    LAYER TopMetal1 ;
     RECT  0 0 1121.76 1538.46 ;
  END
END pcr_slice
END LIBRARY
