bunch,lane,slot,a,b,exact a,exact b,b - exact b,dither std of b,fit growth,capture growth,capture damping
6,2,1,13730,1743,13715.6,1807.6,-64.6,29.5,1.152,1.143,-3.926
135,3,33,13652,1756,13662.5,1724.7,31.3,29.3,1.161,1.127,-3.971
264,0,66,13697,1733,13695.2,1747.0,-14.0,28.2,1.146,1.132,-3.912
393,1,98,13729,1761,13720.0,1784.7,-23.7,30.0,1.164,1.179,-3.930
514,2,128,13700,1824,13710.5,1791.8,32.2,28.3,1.206,1.142,-3.954
643,3,160,13708,1751,13703.9,1761.9,-10.9,29.3,1.157,1.093,-3.989
772,0,193,13609,1631,13606.3,1647.8,-16.8,30.8,1.078,1.032,-4.009
901,1,225,13682,1771,13685.9,1751.9,19.1,29.0,1.171,1.117,-3.949
