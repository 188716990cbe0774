# Global placement settings of the layout tool

# The placer's random choices start from the seed of the flow settings.
lappend place_options -random_seed $place_seed
