# side  span    port
# The north span runs west to east. The drive bus keeps revision A's east-edge order, south
# to north laid out west to east: lane 1 from bit 48 up to bit 95, the valid and sync flags,
# then lane 0 from bit 47 down to bit 0. The neighbor's nets from the east then turn the
# corner without crossing, and the order does not follow any placement of the block.
north  east    drv_data[48]
north  east    drv_data[49]
north  east    drv_data[50]
north  east    drv_data[51]
north  east    drv_data[52]
north  east    drv_data[53]
north  east    drv_data[54]
north  east    drv_data[55]
north  east    drv_data[56]
north  east    drv_data[57]
north  east    drv_data[58]
north  east    drv_data[59]
north  east    drv_data[60]
north  east    drv_data[61]
north  east    drv_data[62]
north  east    drv_data[63]
north  east    drv_data[64]
north  east    drv_data[65]
north  east    drv_data[66]
north  east    drv_data[67]
north  east    drv_data[68]
north  east    drv_data[69]
north  east    drv_data[70]
north  east    drv_data[71]
north  east    drv_data[72]
north  east    drv_data[73]
north  east    drv_data[74]
north  east    drv_data[75]
north  east    drv_data[76]
north  east    drv_data[77]
north  east    drv_data[78]
north  east    drv_data[79]
north  east    drv_data[80]
north  east    drv_data[81]
north  east    drv_data[82]
north  east    drv_data[83]
north  east    drv_data[84]
north  east    drv_data[85]
north  east    drv_data[86]
north  east    drv_data[87]
north  east    drv_data[88]
north  east    drv_data[89]
north  east    drv_data[90]
north  east    drv_data[91]
north  east    drv_data[92]
north  east    drv_data[93]
north  east    drv_data[94]
north  east    drv_data[95]
north  east    drv_valid
north  east    drv_line_start
north  east    drv_frame_start
north  east    drv_data[47]
north  east    drv_data[46]
north  east    drv_data[45]
north  east    drv_data[44]
north  east    drv_data[43]
north  east    drv_data[42]
north  east    drv_data[41]
north  east    drv_data[40]
north  east    drv_data[39]
north  east    drv_data[38]
north  east    drv_data[37]
north  east    drv_data[36]
north  east    drv_data[35]
north  east    drv_data[34]
north  east    drv_data[33]
north  east    drv_data[32]
north  east    drv_data[31]
north  east    drv_data[30]
north  east    drv_data[29]
north  east    drv_data[28]
north  east    drv_data[27]
north  east    drv_data[26]
north  east    drv_data[25]
north  east    drv_data[24]
north  east    drv_data[23]
north  east    drv_data[22]
north  east    drv_data[21]
north  east    drv_data[20]
north  east    drv_data[19]
north  east    drv_data[18]
north  east    drv_data[17]
north  east    drv_data[16]
north  east    drv_data[15]
north  east    drv_data[14]
north  east    drv_data[13]
north  east    drv_data[12]
north  east    drv_data[11]
north  east    drv_data[10]
north  east    drv_data[9]
north  east    drv_data[8]
north  east    drv_data[7]
north  east    drv_data[6]
north  east    drv_data[5]
north  east    drv_data[4]
north  east    drv_data[3]
north  east    drv_data[2]
north  east    drv_data[1]
north  east    drv_data[0]
