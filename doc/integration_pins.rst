.. Generated from the final database of run 115 by: openroad -python -exit scripts/integration_tables.py --db build/flow/results/ihp-sg13g2/tsa/base/6_final.odb --run 115 --signoff build/signoff/full --out doc/integration_pins.rst

.. begin outline

The die is 2,610.24 x 1,459.08 um, with its origin at the south-west corner. Every signal pin is a 0.20 x 0.80 um rectangle that reaches the die edge, and the coordinate given is its centre along the edge (run 115).

.. end outline

.. begin west-picture

::

      y (um)   west edge, Metal3, facing the digitizer receive logic (run 115)
    1,459.08   die corner
    1,398.18 - s_axis_tdata[127]
               | s_axis_tdata[127:64], 64 pins at 9.24 um
      816.06 - s_axis_tdata[64]
      806.82 - s_axis_tready
      797.58 - s_axis_tvalid
      788.34 - s_axis_tlast
      779.10 - s_axis_tuser[4]
               | s_axis_tuser[4:0], 5 pins at 9.24 um
      742.14 - s_axis_tuser[0]
      732.90 - s_axis_tdata[63]
               | s_axis_tdata[63:0], 64 pins at 9.24 um
      150.78 - s_axis_tdata[0]
        0.00   die corner

.. end west-picture

.. begin east-picture

::

      y (um)   east edge, Metal3, facing the result DMA (run 115)
    1,459.08   die corner
    1,066.80 - m_axis_tvalid
    1,059.66 - m_axis_tlast
    1,052.52 - m_axis_tuser[1]
    1,045.38 - m_axis_tuser[0]
    1,038.24 - m_axis_tdata[63]
               | m_axis_tdata[63:0], 64 pins at 7.14 um
      588.42 - m_axis_tdata[0]
        0.00   die corner

.. end east-picture

.. begin west-pins

.. table:: West edge, south to north (run 115)

   =====  =====================  ======  =========
   Order  Pin                    Layer   y (um)
   =====  =====================  ======  =========
   0      ``s_axis_tdata[0]``    Metal3  150.780
   1      ``s_axis_tdata[1]``    Metal3  160.020
   2      ``s_axis_tdata[2]``    Metal3  169.260
   3      ``s_axis_tdata[3]``    Metal3  178.500
   4      ``s_axis_tdata[4]``    Metal3  187.740
   5      ``s_axis_tdata[5]``    Metal3  196.980
   6      ``s_axis_tdata[6]``    Metal3  206.220
   7      ``s_axis_tdata[7]``    Metal3  215.460
   8      ``s_axis_tdata[8]``    Metal3  224.700
   9      ``s_axis_tdata[9]``    Metal3  233.940
   10     ``s_axis_tdata[10]``   Metal3  243.180
   11     ``s_axis_tdata[11]``   Metal3  252.420
   12     ``s_axis_tdata[12]``   Metal3  261.660
   13     ``s_axis_tdata[13]``   Metal3  270.900
   14     ``s_axis_tdata[14]``   Metal3  280.140
   15     ``s_axis_tdata[15]``   Metal3  289.380
   16     ``s_axis_tdata[16]``   Metal3  298.620
   17     ``s_axis_tdata[17]``   Metal3  307.860
   18     ``s_axis_tdata[18]``   Metal3  317.100
   19     ``s_axis_tdata[19]``   Metal3  326.340
   20     ``s_axis_tdata[20]``   Metal3  335.580
   21     ``s_axis_tdata[21]``   Metal3  344.820
   22     ``s_axis_tdata[22]``   Metal3  354.060
   23     ``s_axis_tdata[23]``   Metal3  363.300
   24     ``s_axis_tdata[24]``   Metal3  372.540
   25     ``s_axis_tdata[25]``   Metal3  381.780
   26     ``s_axis_tdata[26]``   Metal3  391.020
   27     ``s_axis_tdata[27]``   Metal3  400.260
   28     ``s_axis_tdata[28]``   Metal3  409.500
   29     ``s_axis_tdata[29]``   Metal3  418.740
   30     ``s_axis_tdata[30]``   Metal3  427.980
   31     ``s_axis_tdata[31]``   Metal3  437.220
   32     ``s_axis_tdata[32]``   Metal3  446.460
   33     ``s_axis_tdata[33]``   Metal3  455.700
   34     ``s_axis_tdata[34]``   Metal3  464.940
   35     ``s_axis_tdata[35]``   Metal3  474.180
   36     ``s_axis_tdata[36]``   Metal3  483.420
   37     ``s_axis_tdata[37]``   Metal3  492.660
   38     ``s_axis_tdata[38]``   Metal3  501.900
   39     ``s_axis_tdata[39]``   Metal3  511.140
   40     ``s_axis_tdata[40]``   Metal3  520.380
   41     ``s_axis_tdata[41]``   Metal3  529.620
   42     ``s_axis_tdata[42]``   Metal3  538.860
   43     ``s_axis_tdata[43]``   Metal3  548.100
   44     ``s_axis_tdata[44]``   Metal3  557.340
   45     ``s_axis_tdata[45]``   Metal3  566.580
   46     ``s_axis_tdata[46]``   Metal3  575.820
   47     ``s_axis_tdata[47]``   Metal3  585.060
   48     ``s_axis_tdata[48]``   Metal3  594.300
   49     ``s_axis_tdata[49]``   Metal3  603.540
   50     ``s_axis_tdata[50]``   Metal3  612.780
   51     ``s_axis_tdata[51]``   Metal3  622.020
   52     ``s_axis_tdata[52]``   Metal3  631.260
   53     ``s_axis_tdata[53]``   Metal3  640.500
   54     ``s_axis_tdata[54]``   Metal3  649.740
   55     ``s_axis_tdata[55]``   Metal3  658.980
   56     ``s_axis_tdata[56]``   Metal3  668.220
   57     ``s_axis_tdata[57]``   Metal3  677.460
   58     ``s_axis_tdata[58]``   Metal3  686.700
   59     ``s_axis_tdata[59]``   Metal3  695.940
   60     ``s_axis_tdata[60]``   Metal3  705.180
   61     ``s_axis_tdata[61]``   Metal3  714.420
   62     ``s_axis_tdata[62]``   Metal3  723.660
   63     ``s_axis_tdata[63]``   Metal3  732.900
   64     ``s_axis_tuser[0]``    Metal3  742.140
   65     ``s_axis_tuser[1]``    Metal3  751.380
   66     ``s_axis_tuser[2]``    Metal3  760.620
   67     ``s_axis_tuser[3]``    Metal3  769.860
   68     ``s_axis_tuser[4]``    Metal3  779.100
   69     ``s_axis_tlast``       Metal3  788.340
   70     ``s_axis_tvalid``      Metal3  797.580
   71     ``s_axis_tready``      Metal3  806.820
   72     ``s_axis_tdata[64]``   Metal3  816.060
   73     ``s_axis_tdata[65]``   Metal3  825.300
   74     ``s_axis_tdata[66]``   Metal3  834.540
   75     ``s_axis_tdata[67]``   Metal3  843.780
   76     ``s_axis_tdata[68]``   Metal3  853.020
   77     ``s_axis_tdata[69]``   Metal3  862.260
   78     ``s_axis_tdata[70]``   Metal3  871.500
   79     ``s_axis_tdata[71]``   Metal3  880.740
   80     ``s_axis_tdata[72]``   Metal3  889.980
   81     ``s_axis_tdata[73]``   Metal3  899.220
   82     ``s_axis_tdata[74]``   Metal3  908.460
   83     ``s_axis_tdata[75]``   Metal3  917.700
   84     ``s_axis_tdata[76]``   Metal3  926.940
   85     ``s_axis_tdata[77]``   Metal3  936.180
   86     ``s_axis_tdata[78]``   Metal3  945.420
   87     ``s_axis_tdata[79]``   Metal3  954.660
   88     ``s_axis_tdata[80]``   Metal3  963.900
   89     ``s_axis_tdata[81]``   Metal3  973.140
   90     ``s_axis_tdata[82]``   Metal3  982.380
   91     ``s_axis_tdata[83]``   Metal3  991.620
   92     ``s_axis_tdata[84]``   Metal3  1,000.860
   93     ``s_axis_tdata[85]``   Metal3  1,010.100
   94     ``s_axis_tdata[86]``   Metal3  1,019.340
   95     ``s_axis_tdata[87]``   Metal3  1,028.580
   96     ``s_axis_tdata[88]``   Metal3  1,037.820
   97     ``s_axis_tdata[89]``   Metal3  1,047.060
   98     ``s_axis_tdata[90]``   Metal3  1,056.300
   99     ``s_axis_tdata[91]``   Metal3  1,065.540
   100    ``s_axis_tdata[92]``   Metal3  1,074.780
   101    ``s_axis_tdata[93]``   Metal3  1,084.020
   102    ``s_axis_tdata[94]``   Metal3  1,093.260
   103    ``s_axis_tdata[95]``   Metal3  1,102.500
   104    ``s_axis_tdata[96]``   Metal3  1,111.740
   105    ``s_axis_tdata[97]``   Metal3  1,120.980
   106    ``s_axis_tdata[98]``   Metal3  1,130.220
   107    ``s_axis_tdata[99]``   Metal3  1,139.460
   108    ``s_axis_tdata[100]``  Metal3  1,148.700
   109    ``s_axis_tdata[101]``  Metal3  1,157.940
   110    ``s_axis_tdata[102]``  Metal3  1,167.180
   111    ``s_axis_tdata[103]``  Metal3  1,176.420
   112    ``s_axis_tdata[104]``  Metal3  1,185.660
   113    ``s_axis_tdata[105]``  Metal3  1,194.900
   114    ``s_axis_tdata[106]``  Metal3  1,204.140
   115    ``s_axis_tdata[107]``  Metal3  1,213.380
   116    ``s_axis_tdata[108]``  Metal3  1,222.620
   117    ``s_axis_tdata[109]``  Metal3  1,231.860
   118    ``s_axis_tdata[110]``  Metal3  1,241.100
   119    ``s_axis_tdata[111]``  Metal3  1,250.340
   120    ``s_axis_tdata[112]``  Metal3  1,259.580
   121    ``s_axis_tdata[113]``  Metal3  1,268.820
   122    ``s_axis_tdata[114]``  Metal3  1,278.060
   123    ``s_axis_tdata[115]``  Metal3  1,287.300
   124    ``s_axis_tdata[116]``  Metal3  1,296.540
   125    ``s_axis_tdata[117]``  Metal3  1,305.780
   126    ``s_axis_tdata[118]``  Metal3  1,315.020
   127    ``s_axis_tdata[119]``  Metal3  1,324.260
   128    ``s_axis_tdata[120]``  Metal3  1,333.500
   129    ``s_axis_tdata[121]``  Metal3  1,342.740
   130    ``s_axis_tdata[122]``  Metal3  1,351.980
   131    ``s_axis_tdata[123]``  Metal3  1,361.220
   132    ``s_axis_tdata[124]``  Metal3  1,370.460
   133    ``s_axis_tdata[125]``  Metal3  1,379.700
   134    ``s_axis_tdata[126]``  Metal3  1,388.940
   135    ``s_axis_tdata[127]``  Metal3  1,398.180
   =====  =====================  ======  =========

.. end west-pins

.. begin east-pins

.. table:: East edge, south to north (run 115)

   =====  ====================  ======  =========
   Order  Pin                   Layer   y (um)
   =====  ====================  ======  =========
   0      ``m_axis_tdata[0]``   Metal3  588.420
   1      ``m_axis_tdata[1]``   Metal3  595.560
   2      ``m_axis_tdata[2]``   Metal3  602.700
   3      ``m_axis_tdata[3]``   Metal3  609.840
   4      ``m_axis_tdata[4]``   Metal3  616.980
   5      ``m_axis_tdata[5]``   Metal3  624.120
   6      ``m_axis_tdata[6]``   Metal3  631.260
   7      ``m_axis_tdata[7]``   Metal3  638.400
   8      ``m_axis_tdata[8]``   Metal3  645.540
   9      ``m_axis_tdata[9]``   Metal3  652.680
   10     ``m_axis_tdata[10]``  Metal3  659.820
   11     ``m_axis_tdata[11]``  Metal3  666.960
   12     ``m_axis_tdata[12]``  Metal3  674.100
   13     ``m_axis_tdata[13]``  Metal3  681.240
   14     ``m_axis_tdata[14]``  Metal3  688.380
   15     ``m_axis_tdata[15]``  Metal3  695.520
   16     ``m_axis_tdata[16]``  Metal3  702.660
   17     ``m_axis_tdata[17]``  Metal3  709.800
   18     ``m_axis_tdata[18]``  Metal3  716.940
   19     ``m_axis_tdata[19]``  Metal3  724.080
   20     ``m_axis_tdata[20]``  Metal3  731.220
   21     ``m_axis_tdata[21]``  Metal3  738.360
   22     ``m_axis_tdata[22]``  Metal3  745.500
   23     ``m_axis_tdata[23]``  Metal3  752.640
   24     ``m_axis_tdata[24]``  Metal3  759.780
   25     ``m_axis_tdata[25]``  Metal3  766.920
   26     ``m_axis_tdata[26]``  Metal3  774.060
   27     ``m_axis_tdata[27]``  Metal3  781.200
   28     ``m_axis_tdata[28]``  Metal3  788.340
   29     ``m_axis_tdata[29]``  Metal3  795.480
   30     ``m_axis_tdata[30]``  Metal3  802.620
   31     ``m_axis_tdata[31]``  Metal3  809.760
   32     ``m_axis_tdata[32]``  Metal3  816.900
   33     ``m_axis_tdata[33]``  Metal3  824.040
   34     ``m_axis_tdata[34]``  Metal3  831.180
   35     ``m_axis_tdata[35]``  Metal3  838.320
   36     ``m_axis_tdata[36]``  Metal3  845.460
   37     ``m_axis_tdata[37]``  Metal3  852.600
   38     ``m_axis_tdata[38]``  Metal3  859.740
   39     ``m_axis_tdata[39]``  Metal3  866.880
   40     ``m_axis_tdata[40]``  Metal3  874.020
   41     ``m_axis_tdata[41]``  Metal3  881.160
   42     ``m_axis_tdata[42]``  Metal3  888.300
   43     ``m_axis_tdata[43]``  Metal3  895.440
   44     ``m_axis_tdata[44]``  Metal3  902.580
   45     ``m_axis_tdata[45]``  Metal3  909.720
   46     ``m_axis_tdata[46]``  Metal3  916.860
   47     ``m_axis_tdata[47]``  Metal3  924.000
   48     ``m_axis_tdata[48]``  Metal3  931.140
   49     ``m_axis_tdata[49]``  Metal3  938.280
   50     ``m_axis_tdata[50]``  Metal3  945.420
   51     ``m_axis_tdata[51]``  Metal3  952.560
   52     ``m_axis_tdata[52]``  Metal3  959.700
   53     ``m_axis_tdata[53]``  Metal3  966.840
   54     ``m_axis_tdata[54]``  Metal3  973.980
   55     ``m_axis_tdata[55]``  Metal3  981.120
   56     ``m_axis_tdata[56]``  Metal3  988.260
   57     ``m_axis_tdata[57]``  Metal3  995.400
   58     ``m_axis_tdata[58]``  Metal3  1,002.540
   59     ``m_axis_tdata[59]``  Metal3  1,009.680
   60     ``m_axis_tdata[60]``  Metal3  1,016.820
   61     ``m_axis_tdata[61]``  Metal3  1,023.960
   62     ``m_axis_tdata[62]``  Metal3  1,031.100
   63     ``m_axis_tdata[63]``  Metal3  1,038.240
   64     ``m_axis_tuser[0]``   Metal3  1,045.380
   65     ``m_axis_tuser[1]``   Metal3  1,052.520
   66     ``m_axis_tlast``      Metal3  1,059.660
   67     ``m_axis_tvalid``     Metal3  1,066.800
   =====  ====================  ======  =========

.. end east-pins

.. begin north-pins

.. table:: North edge, west to east (run 115)

   =====  ===============  ======  =======
   Order  Pin              Layer   x (um)
   =====  ===============  ======  =======
   0      ``tck``          Metal2  33.600
   1      ``tms``          Metal2  45.600
   2      ``tdi``          Metal2  57.600
   3      ``trst_n``       Metal2  69.600
   4      ``tdo``          Metal2  81.600
   5      ``tdo_en``       Metal2  93.600
   6      ``scan_en``      Metal2  105.600
   7      ``test_mode``    Metal2  117.600
   8      ``scan_in[0]``   Metal2  129.600
   9      ``scan_in[1]``   Metal2  141.600
   10     ``scan_in[2]``   Metal2  153.600
   11     ``scan_in[3]``   Metal2  165.600
   12     ``scan_in[4]``   Metal2  177.600
   13     ``scan_in[5]``   Metal2  189.600
   14     ``scan_in[6]``   Metal2  201.600
   15     ``scan_in[7]``   Metal2  213.600
   16     ``scan_out[0]``  Metal2  225.600
   17     ``scan_out[1]``  Metal2  237.600
   18     ``scan_out[2]``  Metal2  249.600
   19     ``scan_out[3]``  Metal2  261.600
   20     ``scan_out[4]``  Metal2  273.600
   21     ``scan_out[5]``  Metal2  285.600
   22     ``scan_out[6]``  Metal2  297.600
   23     ``scan_out[7]``  Metal2  309.600
   24     ``rst_n``        Metal2  851.040
   25     ``clk``          Metal2  871.200
   =====  ===============  ======  =======

.. end north-pins

.. begin taps

At the sign-off's peak power of 91.1 mW at 1.20 V, each rail carries 75.91 mA, and 94.89 mA at 1.25 times peak power (run 115).

.. table:: Supply taps, west to east (run 115)

   ===  =====  ===========  =========  ==========  =========  =========  ================
   Net  Edge   x from (um)  x to (um)  Width (um)  Layer      Peak (mA)  1.25 x peak (mA)
   ===  =====  ===========  =========  ==========  =========  =========  ================
   VDD  north  232.170      262.170    30.00       TopMetal1  6.94       8.67
   VDD  south  232.170      262.170    30.00       TopMetal1  11.11      13.89
   VSS  north  272.170      302.170    30.00       TopMetal1  7.41       9.27
   VSS  south  272.170      302.170    30.00       TopMetal1  11.51      14.39
   VDD  north  751.145      781.145    30.00       TopMetal1  6.67       8.33
   VDD  south  751.145      781.145    30.00       TopMetal1  7.14       8.93
   VSS  north  791.145      821.145    30.00       TopMetal1  6.36       7.95
   VSS  south  791.145      821.145    30.00       TopMetal1  6.57       8.21
   VDD  north  1,270.120    1,300.120  30.00       TopMetal1  10.07      12.59
   VDD  south  1,270.120    1,300.120  30.00       TopMetal1  10.08      12.60
   VSS  north  1,310.120    1,340.120  30.00       TopMetal1  10.55      13.19
   VSS  south  1,310.120    1,340.120  30.00       TopMetal1  10.56      13.20
   VDD  north  1,789.095    1,819.095  30.00       TopMetal1  7.06       8.82
   VDD  south  1,789.095    1,819.095  30.00       TopMetal1  4.32       5.40
   VSS  north  1,829.095    1,859.095  30.00       TopMetal1  5.97       7.46
   VSS  south  1,829.095    1,859.095  30.00       TopMetal1  5.58       6.98
   VDD  north  2,308.070    2,338.070  30.00       TopMetal1  6.92       8.65
   VDD  south  2,308.070    2,338.070  30.00       TopMetal1  5.61       7.01
   VSS  north  2,348.070    2,378.070  30.00       TopMetal1  5.98       7.48
   VSS  south  2,348.070    2,378.070  30.00       TopMetal1  5.42       6.78
   ===  =====  ===========  =========  ==========  =========  =========  ================

.. end taps

.. begin chains

.. table:: Scan chains (run 115)

   =====  ==============  ===============  =====  ========  =====================================================  =====================================================
   Chain  In              Out              Flops  Inverted  First flop                                             Last flop
   =====  ==============  ===============  =====  ========  =====================================================  =====================================================
   0      ``scan_in[0]``  ``scan_out[0]``  772    no        ``capture_bank1/dout[29]$_DFF_PN0_``                   ``u_packer/gen_entry[3].u_entry/value[55]$_DFF_PN0_``
   1      ``scan_in[1]``  ``scan_out[1]``  771    no        ``u_packer/gen_entry[9].u_entry/value[55]$_DFF_PN0_``  ``u_packer/gen_entry[1].u_entry/value[49]$_DFF_PN0_``
   2      ``scan_in[2]``  ``scan_out[2]``  771    no        ``u_config/u_status/value[45]$_DFF_PN0_``              ``u_error/normalizer_reach[11]$_DFFE_PN1P_``
   3      ``scan_in[3]``  ``scan_out[3]``  771    no        ``u_error/normalizer_reciprocal[1]$_DFFE_PN0P_``       ``u_capture/u_din_south/value[101]$_DFF_PN0_``
   4      ``scan_in[4]``  ``scan_out[4]``  771    no        ``u_error/record_square[1]$_DFF_PN0_``                 ``u_interp/history[499]$_DFF_PN0_``
   5      ``scan_in[5]``  ``scan_out[5]``  771    no        ``u_interp/history[485]$_DFF_PN0_``                    ``u_interp/u_scheduler/front_slot[5]$_DFF_PN0_``
   6      ``scan_in[6]``  ``scan_out[6]``  770    no        ``u_interp/u_scheduler/front_slot[7]$_DFF_PN0_``       ``u_interp/u_scheduler/read2_last[0]$_DFF_PN0_``
   7      ``scan_in[7]``  ``scan_out[7]``  771    no        ``u_interp/u_scheduler/read1_first[4]$_DFF_PN0_``      ``chip_seq_bank0/dout[12]$_DFF_PN0_``
   =====  ==============  ===============  =====  ========  =====================================================  =====================================================

.. end chains
