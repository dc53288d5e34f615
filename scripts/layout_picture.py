import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")]
lefs += [os.path.join(platform, "fakeram_256x128.lef"), os.path.join(platform, "fakeram7_256x32.lef")]
lefs += [path for path in os.environ.get("EXTRA_LEF", "").split() if path]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
width = int(os.environ["WIDTH"])
view.save_image(os.environ["PNG"], width, int(width * float(os.environ["ASPECT"])))
