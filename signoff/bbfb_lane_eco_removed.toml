# the cells that the lane ECO removes, written by make eco-removed from its stage 7_1_patch
[frozen]
except = [
  "u_log_magnitude/_0696_",
  "u_log_magnitude/_0697_",
  "u_log_magnitude/_0698_",
  "u_log_magnitude/_0699_",
  "u_log_magnitude/_0700_",
  "u_log_magnitude/_0701_",
  "u_log_magnitude/_0702_",
  "u_log_magnitude/_0703_",
  "u_log_magnitude/_0704_",
  "u_log_magnitude/_0705_",
  "u_log_magnitude/_0706_",
  "u_log_magnitude/_0707_",
  "u_log_magnitude/_0708_",
  "u_log_magnitude/_0709_",
  "u_log_magnitude/_0710_",
  "u_log_magnitude/_0711_",
  "u_log_magnitude/_0712_",
  "u_log_magnitude/_0713_",
  "u_log_magnitude/_0714_",
  "u_log_magnitude/_0715_",
  "u_log_magnitude/_0716_",
  "u_log_magnitude/_0717_",
  "u_log_magnitude/_0718_",
  "u_log_magnitude/_0720_",
  "u_log_magnitude/_0721_",
  "u_log_magnitude/_0722_",
  "u_log_magnitude/_0723_",
  "u_log_magnitude/_0724_",
  "u_log_magnitude/_0725_",
  "u_log_magnitude/_0726_",
  "u_log_magnitude/_0727_",
  "u_log_magnitude/_0728_",
  "u_log_magnitude/_0729_",
  "u_log_magnitude/_0732_",
  "u_log_magnitude/_0870_",
  "u_log_magnitude/_0871_",
  "u_log_magnitude/_0872_",
  "u_log_magnitude/_0873_",
  "u_log_magnitude/_0874_",
  "u_log_magnitude/_0875_",
  "u_log_magnitude/_0876_",
  "u_log_magnitude/_0878_",
  "u_log_magnitude/_0879_",
  "u_log_magnitude/_0881_",
  "u_log_magnitude/_0882_",
  "u_log_magnitude/_0883_",
  "u_log_magnitude/_0884_",
  "u_log_magnitude/_0885_",
  "u_log_magnitude/_0886_",
  "u_log_magnitude/_0887_",
  "u_log_magnitude/_0888_",
  "u_log_magnitude/_0889_",
  "u_log_magnitude/_0890_",
  "u_log_magnitude/_0891_",
  "u_log_magnitude/_0892_",
  "u_log_magnitude/_0893_",
  "u_log_magnitude/_0894_",
  "u_log_magnitude/_0895_",
  "u_log_magnitude/_0896_",
  "u_log_magnitude/_0897_",
  "u_log_magnitude/_0898_",
  "u_log_magnitude/_0899_",
  "u_log_magnitude/_0900_",
  "u_log_magnitude/_0901_",
  "u_log_magnitude/_0902_",
  "u_log_magnitude/_0903_",
  "u_log_magnitude/_0904_",
  "u_log_magnitude/_0905_",
  "u_log_magnitude/_0906_",
  "u_log_magnitude/_0907_",
  "u_log_magnitude/_0908_",
  "u_log_magnitude/_0909_",
  "u_log_magnitude/_0910_",
  "u_log_magnitude/_0911_",
  "u_log_magnitude/_0912_",
  "u_log_magnitude/_0913_",
  "u_log_magnitude/_0914_",
  "u_log_magnitude/_0915_",
  "u_log_magnitude/_0916_",
  "u_log_magnitude/_0917_",
  "u_log_magnitude/_0918_",
  "u_log_magnitude/_0919_",
  "u_log_magnitude/_0920_",
  "u_log_magnitude/_0921_",
  "u_log_magnitude/_0922_",
  "u_log_magnitude/_0923_",
  "u_log_magnitude/_0924_",
  "u_log_magnitude/_0925_",
  "u_log_magnitude/_0926_",
  "u_log_magnitude/_0927_",
  "u_log_magnitude/_0928_",
  "u_log_magnitude/_0929_",
  "u_log_magnitude/_0930_",
  "u_log_magnitude/_0931_",
  "u_log_magnitude/_0932_",
  "u_log_magnitude/_0933_",
  "u_log_magnitude/_0934_",
  "u_log_magnitude/_0935_",
  "u_log_magnitude/_0936_",
  "u_log_magnitude/_0937_",
  "u_log_magnitude/_0938_",
  "u_log_magnitude/_0939_",
  "u_log_magnitude/_0940_",
  "u_log_magnitude/_0941_",
  "u_log_magnitude/_0942_",
  "u_log_magnitude/_0943_",
  "u_log_magnitude/_0944_",
  "u_log_magnitude/_0945_",
  "u_log_magnitude/_0946_",
  "u_log_magnitude/_0947_",
  "u_log_magnitude/_0948_",
  "u_log_magnitude/_0949_",
  "u_log_magnitude/_0950_",
  "u_log_magnitude/_1045_",
  "u_log_magnitude/_1046_",
  "u_log_magnitude/_1047_",
  "u_log_magnitude/place4099",
  "u_log_magnitude/place4100",
  "u_log_magnitude/place4101",
  "u_log_magnitude/place4102",
  "u_log_magnitude/place4150",
]
reason = "the old cones of log_magnitude and log_byte, swept by the log-magnitude ECO"
