# Files of a layout variant (sourced)

# Take the variant from LAYOUT_VARIANT and the build folder from the first word
project_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
variant_build=${1:?the build folder}
case "$variant_build" in
  /*) ;;
  *) variant_build=$project_root/$variant_build ;;
esac
layout_variant=${LAYOUT_VARIANT:-base}
base_results=$variant_build/tcon/results/ihp-sg13g2/tcon/base
variant_results=$variant_build/tcon/results/ihp-sg13g2/tcon/$layout_variant

# Name the sign-off configuration, the sources and the synthesis of each variant
# The ECO is signed off from the sources that make eco-sources patches and make eco-synth synthesizes.
case "$layout_variant" in
  base)
    signoff_name=tcon
    variant_sources=$project_root
    variant_synth=$variant_build/tcon/synth/tcon_chip.v
    ;;
  eco_pix_reset)
    signoff_name=tcon_eco
    variant_sources=$variant_build/eco/src
    variant_synth=$variant_build/eco/synth/tcon_chip.v
    ;;
  *)
    echo "layout_variant: no sign-off configuration for the layout variant '$layout_variant' (base or eco_pix_reset)"
    return 1
    ;;
esac
