VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO barbtail
  FOREIGN barbtail 0 0 ;
  CLASS BLOCK ;
  SIZE 1561.44 BY 2029.86 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  829.77 2029.26 830.07 2029.86 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  839.37 2029.26 839.67 2029.86 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  840.33 2029.26 840.63 2029.86 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  830.73 2029.26 831.03 2029.86 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  831.69 2029.26 831.99 2029.86 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  832.65 2029.26 832.95 2029.86 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  833.61 2029.26 833.91 2029.86 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  834.57 2029.26 834.87 2029.86 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  835.53 2029.26 835.83 2029.86 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  836.49 2029.26 836.79 2029.86 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  837.45 2029.26 837.75 2029.86 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  838.41 2029.26 838.71 2029.86 ;
    END
  END ahb_haddr[9]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  882.57 2029.26 882.87 2029.86 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  892.17 2029.26 892.47 2029.86 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  893.13 2029.26 893.43 2029.86 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  894.09 2029.26 894.39 2029.86 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  895.05 2029.26 895.35 2029.86 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  896.01 2029.26 896.31 2029.86 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  896.97 2029.26 897.27 2029.86 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  897.93 2029.26 898.23 2029.86 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  898.89 2029.26 899.19 2029.86 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  899.85 2029.26 900.15 2029.86 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  900.81 2029.26 901.11 2029.86 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  883.53 2029.26 883.83 2029.86 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  901.77 2029.26 902.07 2029.86 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  902.73 2029.26 903.03 2029.86 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  903.69 2029.26 903.99 2029.86 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  904.65 2029.26 904.95 2029.86 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  905.61 2029.26 905.91 2029.86 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  906.57 2029.26 906.87 2029.86 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  907.53 2029.26 907.83 2029.86 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  908.49 2029.26 908.79 2029.86 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  909.45 2029.26 909.75 2029.86 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  910.41 2029.26 910.71 2029.86 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  884.49 2029.26 884.79 2029.86 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  911.37 2029.26 911.67 2029.86 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  912.33 2029.26 912.63 2029.86 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  885.45 2029.26 885.75 2029.86 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  886.41 2029.26 886.71 2029.86 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  887.37 2029.26 887.67 2029.86 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  888.33 2029.26 888.63 2029.86 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  889.29 2029.26 889.59 2029.86 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  890.25 2029.26 890.55 2029.86 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  891.21 2029.26 891.51 2029.86 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  847.05 2029.26 847.35 2029.86 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  913.29 2029.26 913.59 2029.86 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  914.25 2029.26 914.55 2029.86 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  828.81 2029.26 829.11 2029.86 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  844.17 2029.26 844.47 2029.86 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  845.13 2029.26 845.43 2029.86 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  846.09 2029.26 846.39 2029.86 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  841.29 2029.26 841.59 2029.86 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  842.25 2029.26 842.55 2029.86 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  851.85 2029.26 852.15 2029.86 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  861.45 2029.26 861.75 2029.86 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  862.41 2029.26 862.71 2029.86 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  863.37 2029.26 863.67 2029.86 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  864.33 2029.26 864.63 2029.86 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  865.29 2029.26 865.59 2029.86 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  866.25 2029.26 866.55 2029.86 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  867.21 2029.26 867.51 2029.86 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  868.17 2029.26 868.47 2029.86 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  869.13 2029.26 869.43 2029.86 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  870.09 2029.26 870.39 2029.86 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  852.81 2029.26 853.11 2029.86 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  871.05 2029.26 871.35 2029.86 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  872.01 2029.26 872.31 2029.86 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  872.97 2029.26 873.27 2029.86 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  873.93 2029.26 874.23 2029.86 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  874.89 2029.26 875.19 2029.86 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  875.85 2029.26 876.15 2029.86 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  876.81 2029.26 877.11 2029.86 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  877.77 2029.26 878.07 2029.86 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  878.73 2029.26 879.03 2029.86 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  879.69 2029.26 879.99 2029.86 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  853.77 2029.26 854.07 2029.86 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  880.65 2029.26 880.95 2029.86 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  881.61 2029.26 881.91 2029.86 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  854.73 2029.26 855.03 2029.86 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  855.69 2029.26 855.99 2029.86 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  856.65 2029.26 856.95 2029.86 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  857.61 2029.26 857.91 2029.86 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  858.57 2029.26 858.87 2029.86 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  859.53 2029.26 859.83 2029.86 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  860.49 2029.26 860.79 2029.86 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  843.21 2029.26 843.51 2029.86 ;
    END
  END ahb_hwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  849.93 2029.26 850.23 2029.86 ;
    END
  END clk
  PIN depth_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  775.05 0 775.35 0.6 ;
    END
  END depth_data[0]
  PIN depth_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  784.65 0 784.95 0.6 ;
    END
  END depth_data[10]
  PIN depth_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  785.61 0 785.91 0.6 ;
    END
  END depth_data[11]
  PIN depth_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  786.57 0 786.87 0.6 ;
    END
  END depth_data[12]
  PIN depth_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  787.53 0 787.83 0.6 ;
    END
  END depth_data[13]
  PIN depth_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  788.49 0 788.79 0.6 ;
    END
  END depth_data[14]
  PIN depth_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  789.45 0 789.75 0.6 ;
    END
  END depth_data[15]
  PIN depth_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  776.01 0 776.31 0.6 ;
    END
  END depth_data[1]
  PIN depth_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  776.97 0 777.27 0.6 ;
    END
  END depth_data[2]
  PIN depth_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  777.93 0 778.23 0.6 ;
    END
  END depth_data[3]
  PIN depth_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  778.89 0 779.19 0.6 ;
    END
  END depth_data[4]
  PIN depth_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  779.85 0 780.15 0.6 ;
    END
  END depth_data[5]
  PIN depth_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  780.81 0 781.11 0.6 ;
    END
  END depth_data[6]
  PIN depth_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  781.77 0 782.07 0.6 ;
    END
  END depth_data[7]
  PIN depth_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  782.73 0 783.03 0.6 ;
    END
  END depth_data[8]
  PIN depth_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  783.69 0 783.99 0.6 ;
    END
  END depth_data[9]
  PIN depth_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  773.13 0 773.43 0.6 ;
    END
  END depth_ready
  PIN depth_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  774.09 0 774.39 0.6 ;
    END
  END depth_sof
  PIN depth_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  772.17 0 772.47 0.6 ;
    END
  END depth_valid
  PIN east_bnd_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 980.13 1561.44 980.43 ;
    END
  END east_bnd_data[0]
  PIN east_bnd_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 992.73 1561.44 993.03 ;
    END
  END east_bnd_data[10]
  PIN east_bnd_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 993.99 1561.44 994.29 ;
    END
  END east_bnd_data[11]
  PIN east_bnd_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 995.25 1561.44 995.55 ;
    END
  END east_bnd_data[12]
  PIN east_bnd_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 996.51 1561.44 996.81 ;
    END
  END east_bnd_data[13]
  PIN east_bnd_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 997.77 1561.44 998.07 ;
    END
  END east_bnd_data[14]
  PIN east_bnd_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 999.03 1561.44 999.33 ;
    END
  END east_bnd_data[15]
  PIN east_bnd_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1000.29 1561.44 1000.59 ;
    END
  END east_bnd_data[16]
  PIN east_bnd_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1001.55 1561.44 1001.85 ;
    END
  END east_bnd_data[17]
  PIN east_bnd_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1002.81 1561.44 1003.11 ;
    END
  END east_bnd_data[18]
  PIN east_bnd_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1004.07 1561.44 1004.37 ;
    END
  END east_bnd_data[19]
  PIN east_bnd_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 981.39 1561.44 981.69 ;
    END
  END east_bnd_data[1]
  PIN east_bnd_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1005.33 1561.44 1005.63 ;
    END
  END east_bnd_data[20]
  PIN east_bnd_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1006.59 1561.44 1006.89 ;
    END
  END east_bnd_data[21]
  PIN east_bnd_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1007.85 1561.44 1008.15 ;
    END
  END east_bnd_data[22]
  PIN east_bnd_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1009.11 1561.44 1009.41 ;
    END
  END east_bnd_data[23]
  PIN east_bnd_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 982.65 1561.44 982.95 ;
    END
  END east_bnd_data[2]
  PIN east_bnd_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 983.91 1561.44 984.21 ;
    END
  END east_bnd_data[3]
  PIN east_bnd_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 985.17 1561.44 985.47 ;
    END
  END east_bnd_data[4]
  PIN east_bnd_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 986.43 1561.44 986.73 ;
    END
  END east_bnd_data[5]
  PIN east_bnd_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 987.69 1561.44 987.99 ;
    END
  END east_bnd_data[6]
  PIN east_bnd_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 988.95 1561.44 989.25 ;
    END
  END east_bnd_data[7]
  PIN east_bnd_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 990.21 1561.44 990.51 ;
    END
  END east_bnd_data[8]
  PIN east_bnd_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 991.47 1561.44 991.77 ;
    END
  END east_bnd_data[9]
  PIN east_bnd_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 978.87 1561.44 979.17 ;
    END
  END east_bnd_ready
  PIN east_bnd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 977.61 1561.44 977.91 ;
    END
  END east_bnd_valid
  PIN east_res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1012.89 1561.44 1013.19 ;
    END
  END east_res_data[0]
  PIN east_res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1025.49 1561.44 1025.79 ;
    END
  END east_res_data[10]
  PIN east_res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1026.75 1561.44 1027.05 ;
    END
  END east_res_data[11]
  PIN east_res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1028.01 1561.44 1028.31 ;
    END
  END east_res_data[12]
  PIN east_res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1029.27 1561.44 1029.57 ;
    END
  END east_res_data[13]
  PIN east_res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1030.53 1561.44 1030.83 ;
    END
  END east_res_data[14]
  PIN east_res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1031.79 1561.44 1032.09 ;
    END
  END east_res_data[15]
  PIN east_res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1033.05 1561.44 1033.35 ;
    END
  END east_res_data[16]
  PIN east_res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1034.31 1561.44 1034.61 ;
    END
  END east_res_data[17]
  PIN east_res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1035.57 1561.44 1035.87 ;
    END
  END east_res_data[18]
  PIN east_res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1036.83 1561.44 1037.13 ;
    END
  END east_res_data[19]
  PIN east_res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1014.15 1561.44 1014.45 ;
    END
  END east_res_data[1]
  PIN east_res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1038.09 1561.44 1038.39 ;
    END
  END east_res_data[20]
  PIN east_res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1039.35 1561.44 1039.65 ;
    END
  END east_res_data[21]
  PIN east_res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1040.61 1561.44 1040.91 ;
    END
  END east_res_data[22]
  PIN east_res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1041.87 1561.44 1042.17 ;
    END
  END east_res_data[23]
  PIN east_res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1043.13 1561.44 1043.43 ;
    END
  END east_res_data[24]
  PIN east_res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1044.39 1561.44 1044.69 ;
    END
  END east_res_data[25]
  PIN east_res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1045.65 1561.44 1045.95 ;
    END
  END east_res_data[26]
  PIN east_res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1046.91 1561.44 1047.21 ;
    END
  END east_res_data[27]
  PIN east_res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1048.17 1561.44 1048.47 ;
    END
  END east_res_data[28]
  PIN east_res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1049.43 1561.44 1049.73 ;
    END
  END east_res_data[29]
  PIN east_res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1015.41 1561.44 1015.71 ;
    END
  END east_res_data[2]
  PIN east_res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1050.69 1561.44 1050.99 ;
    END
  END east_res_data[30]
  PIN east_res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1051.95 1561.44 1052.25 ;
    END
  END east_res_data[31]
  PIN east_res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1016.67 1561.44 1016.97 ;
    END
  END east_res_data[3]
  PIN east_res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1017.93 1561.44 1018.23 ;
    END
  END east_res_data[4]
  PIN east_res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1019.19 1561.44 1019.49 ;
    END
  END east_res_data[5]
  PIN east_res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1020.45 1561.44 1020.75 ;
    END
  END east_res_data[6]
  PIN east_res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1021.71 1561.44 1022.01 ;
    END
  END east_res_data[7]
  PIN east_res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1022.97 1561.44 1023.27 ;
    END
  END east_res_data[8]
  PIN east_res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1024.23 1561.44 1024.53 ;
    END
  END east_res_data[9]
  PIN east_res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1011.63 1561.44 1011.93 ;
    END
  END east_res_ready
  PIN east_res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1560.84 1010.37 1561.44 1010.67 ;
    END
  END east_res_valid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  848.01 2029.26 848.31 2029.86 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  848.97 2029.26 849.27 2029.86 ;
    END
  END hresetn
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  850.89 2029.26 851.19 2029.86 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  826.89 2029.26 827.19 2029.86 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  819.21 2029.26 819.51 2029.86 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  820.17 2029.26 820.47 2029.86 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  821.13 2029.26 821.43 2029.86 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  822.09 2029.26 822.39 2029.86 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  823.05 2029.26 823.35 2029.86 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  824.01 2029.26 824.31 2029.86 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  824.97 2029.26 825.27 2029.86 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  825.93 2029.26 826.23 2029.86 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  915.21 2029.26 915.51 2029.86 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  916.17 2029.26 916.47 2029.86 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  917.13 2029.26 917.43 2029.86 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  918.09 2029.26 918.39 2029.86 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  919.05 2029.26 919.35 2029.86 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  920.01 2029.26 920.31 2029.86 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  920.97 2029.26 921.27 2029.86 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  921.93 2029.26 922.23 2029.86 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  827.85 2029.26 828.15 2029.86 ;
    END
  END test_mode
  PIN west_bnd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 980.13 0.6 980.43 ;
    END
  END west_bnd_data[0]
  PIN west_bnd_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 992.73 0.6 993.03 ;
    END
  END west_bnd_data[10]
  PIN west_bnd_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 993.99 0.6 994.29 ;
    END
  END west_bnd_data[11]
  PIN west_bnd_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 995.25 0.6 995.55 ;
    END
  END west_bnd_data[12]
  PIN west_bnd_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 996.51 0.6 996.81 ;
    END
  END west_bnd_data[13]
  PIN west_bnd_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 997.77 0.6 998.07 ;
    END
  END west_bnd_data[14]
  PIN west_bnd_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 999.03 0.6 999.33 ;
    END
  END west_bnd_data[15]
  PIN west_bnd_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1000.29 0.6 1000.59 ;
    END
  END west_bnd_data[16]
  PIN west_bnd_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1001.55 0.6 1001.85 ;
    END
  END west_bnd_data[17]
  PIN west_bnd_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1002.81 0.6 1003.11 ;
    END
  END west_bnd_data[18]
  PIN west_bnd_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1004.07 0.6 1004.37 ;
    END
  END west_bnd_data[19]
  PIN west_bnd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 981.39 0.6 981.69 ;
    END
  END west_bnd_data[1]
  PIN west_bnd_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1005.33 0.6 1005.63 ;
    END
  END west_bnd_data[20]
  PIN west_bnd_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1006.59 0.6 1006.89 ;
    END
  END west_bnd_data[21]
  PIN west_bnd_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1007.85 0.6 1008.15 ;
    END
  END west_bnd_data[22]
  PIN west_bnd_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1009.11 0.6 1009.41 ;
    END
  END west_bnd_data[23]
  PIN west_bnd_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 982.65 0.6 982.95 ;
    END
  END west_bnd_data[2]
  PIN west_bnd_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 983.91 0.6 984.21 ;
    END
  END west_bnd_data[3]
  PIN west_bnd_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 985.17 0.6 985.47 ;
    END
  END west_bnd_data[4]
  PIN west_bnd_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 986.43 0.6 986.73 ;
    END
  END west_bnd_data[5]
  PIN west_bnd_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 987.69 0.6 987.99 ;
    END
  END west_bnd_data[6]
  PIN west_bnd_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 988.95 0.6 989.25 ;
    END
  END west_bnd_data[7]
  PIN west_bnd_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 990.21 0.6 990.51 ;
    END
  END west_bnd_data[8]
  PIN west_bnd_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 991.47 0.6 991.77 ;
    END
  END west_bnd_data[9]
  PIN west_bnd_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 978.87 0.6 979.17 ;
    END
  END west_bnd_ready
  PIN west_bnd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 977.61 0.6 977.91 ;
    END
  END west_bnd_valid
  PIN west_res_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1012.89 0.6 1013.19 ;
    END
  END west_res_data[0]
  PIN west_res_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1025.49 0.6 1025.79 ;
    END
  END west_res_data[10]
  PIN west_res_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1026.75 0.6 1027.05 ;
    END
  END west_res_data[11]
  PIN west_res_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1028.01 0.6 1028.31 ;
    END
  END west_res_data[12]
  PIN west_res_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1029.27 0.6 1029.57 ;
    END
  END west_res_data[13]
  PIN west_res_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1030.53 0.6 1030.83 ;
    END
  END west_res_data[14]
  PIN west_res_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1031.79 0.6 1032.09 ;
    END
  END west_res_data[15]
  PIN west_res_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1033.05 0.6 1033.35 ;
    END
  END west_res_data[16]
  PIN west_res_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1034.31 0.6 1034.61 ;
    END
  END west_res_data[17]
  PIN west_res_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1035.57 0.6 1035.87 ;
    END
  END west_res_data[18]
  PIN west_res_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1036.83 0.6 1037.13 ;
    END
  END west_res_data[19]
  PIN west_res_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1014.15 0.6 1014.45 ;
    END
  END west_res_data[1]
  PIN west_res_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1038.09 0.6 1038.39 ;
    END
  END west_res_data[20]
  PIN west_res_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1039.35 0.6 1039.65 ;
    END
  END west_res_data[21]
  PIN west_res_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1040.61 0.6 1040.91 ;
    END
  END west_res_data[22]
  PIN west_res_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1041.87 0.6 1042.17 ;
    END
  END west_res_data[23]
  PIN west_res_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1043.13 0.6 1043.43 ;
    END
  END west_res_data[24]
  PIN west_res_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1044.39 0.6 1044.69 ;
    END
  END west_res_data[25]
  PIN west_res_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1045.65 0.6 1045.95 ;
    END
  END west_res_data[26]
  PIN west_res_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1046.91 0.6 1047.21 ;
    END
  END west_res_data[27]
  PIN west_res_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1048.17 0.6 1048.47 ;
    END
  END west_res_data[28]
  PIN west_res_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1049.43 0.6 1049.73 ;
    END
  END west_res_data[29]
  PIN west_res_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1015.41 0.6 1015.71 ;
    END
  END west_res_data[2]
  PIN west_res_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1050.69 0.6 1050.99 ;
    END
  END west_res_data[30]
  PIN west_res_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1051.95 0.6 1052.25 ;
    END
  END west_res_data[31]
  PIN west_res_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1016.67 0.6 1016.97 ;
    END
  END west_res_data[3]
  PIN west_res_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1017.93 0.6 1018.23 ;
    END
  END west_res_data[4]
  PIN west_res_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1019.19 0.6 1019.49 ;
    END
  END west_res_data[5]
  PIN west_res_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1020.45 0.6 1020.75 ;
    END
  END west_res_data[6]
  PIN west_res_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1021.71 0.6 1022.01 ;
    END
  END west_res_data[7]
  PIN west_res_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1022.97 0.6 1023.27 ;
    END
  END west_res_data[8]
  PIN west_res_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1024.23 0.6 1024.53 ;
    END
  END west_res_data[9]
  PIN west_res_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1011.63 0.6 1011.93 ;
    END
  END west_res_ready
  PIN west_res_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1010.37 0.6 1010.67 ;
    END
  END west_res_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1537.68 7.34 1541.68 2022.52 ;
        RECT  1462.08 7.34 1466.08 2022.52 ;
        RECT  1386.48 7.34 1390.48 2022.52 ;
        RECT  1310.88 6.93 1314.88 2022.52 ;
        RECT  1235.28 6.93 1239.28 2022.52 ;
        RECT  1159.68 6.93 1163.68 2022.52 ;
        RECT  1084.08 6.93 1088.08 2022.52 ;
        RECT  1008.48 6.93 1012.48 2022.52 ;
        RECT  932.88 6.93 936.88 2022.52 ;
        RECT  857.28 6.93 861.28 2022.52 ;
        RECT  781.68 6.93 785.68 2022.52 ;
        RECT  706.08 6.93 710.08 2022.52 ;
        RECT  630.48 6.93 634.48 2022.52 ;
        RECT  554.88 6.93 558.88 2022.52 ;
        RECT  479.28 6.93 483.28 2022.52 ;
        RECT  403.68 6.93 407.68 2022.52 ;
        RECT  328.08 6.93 332.08 2022.52 ;
        RECT  252.48 6.93 256.48 2022.52 ;
        RECT  176.88 7.34 180.88 2022.52 ;
        RECT  101.28 7.34 105.28 2022.52 ;
        RECT  25.68 7.34 29.68 2022.52 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1499.88 7.34 1503.88 2022.52 ;
        RECT  1424.28 7.34 1428.28 2022.52 ;
        RECT  1348.68 7.34 1352.68 2022.52 ;
        RECT  1273.08 7.34 1277.08 2022.52 ;
        RECT  1197.48 7.34 1201.48 2022.52 ;
        RECT  1121.88 7.34 1125.88 2022.52 ;
        RECT  1046.28 7.34 1050.28 2022.93 ;
        RECT  970.68 7.34 974.68 2022.93 ;
        RECT  895.08 7.34 899.08 2022.93 ;
        RECT  819.48 7.34 823.48 2022.93 ;
        RECT  743.88 7.34 747.88 2022.93 ;
        RECT  668.28 7.34 672.28 2022.52 ;
        RECT  592.68 7.34 596.68 2022.52 ;
        RECT  517.08 7.34 521.08 2022.52 ;
        RECT  441.48 7.34 445.48 2022.52 ;
        RECT  365.88 7.34 369.88 2022.52 ;
        RECT  290.28 7.34 294.28 2022.52 ;
        RECT  214.68 7.34 218.68 2022.52 ;
        RECT  139.08 7.34 143.08 2022.52 ;
        RECT  63.48 7.34 67.48 2022.52 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1561.44 2029.86 ;
    LAYER Metal2 ;
     RECT  0 0 1561.44 2029.86 ;
    LAYER Metal3 ;
     RECT  0 0 1561.44 2029.86 ;
    LAYER Metal4 ;
     RECT  0 0 1561.44 2029.86 ;
    LAYER Metal5 ;
     RECT  0 0 1561.44 2029.86 ;
    LAYER TopMetal1 ;
     RECT  0 0 1561.44 2029.86 ;
  END
END barbtail
END LIBRARY
